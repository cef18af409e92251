VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- routed ( u_driver Y ) ( u_load A ) + USE SIGNAL
  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
- open ( u_driver Y ) ( u_other A ) + USE SIGNAL ;
END NETS
END DESIGN
