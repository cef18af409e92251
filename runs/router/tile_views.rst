Top on the depth-3 tile views
=============================

This run took the top through synthesis, floorplan, power grid and placement again (``make top-place
top-bumps``) after the tile changed: a buffer depth of 3, a side of 118.8 um, link inputs registered at
the pins and a link budget of 450 ps at the tile. The tile views came from the placed tile with ideal
clocks. It fixed the die and the bump sources for the current outline.

Derived figures
---------------

The floorplan script derives every band from the wires that cross it, as in the first floorplan. The
tile pin counts did not change, so the channel, spine and margin widths are those of the first run, and
the die shrank with the tile.

.. code-block:: text

   floorplan: derived die 542.430 x 322.110 um
   floorplan: derived channels 11.610 um, spine 60.210 um, margins north and south 12.150 um, west and east 16.200 um
   floorplan: die 542.646 x 325.350 um
   floorplan: channels 11.610, 11.718, 11.610 um, spine 61.560 um
   floorplan: margins north 12.150, south 14.040, west 16.272, east 16.236 um

=========================  ======================  ======================
figure                     first floorplan         depth-3 tile
=========================  ======================  ======================
tile                       133.11 um square        118.8 um square
die                        599.778 x 352.620 um    542.646 x 325.350 um
channels                   11.610 um (all three)   11.610, 11.718, 11.610 um
spine                      61.560 um               61.560 um
margins N, S, W, E         12.150, 12.690,         12.150, 14.040,
                           16.272, 16.236 um       16.272, 16.236 um
bumps (VDD and VSS)        42 and 42               33 and 33
source points a rail       924                     726
=========================  ======================  ======================

The bump script now writes the sources to ``signoff/router_power.toml`` (``make top-bumps``), and
``signoff validate signoff/router.toml`` accepts the result.

Scan flops from the floorplan on
--------------------------------

The floorplan now swaps every flop for its scan twin (5,454 SDFH cells), so that placement and repair
work on the flops that the layout keeps. With an earlier view of the tile (120.96 um square) the placed
worst slack went from +20.6 ps with plain flops to +40.3 ps with the scan flops.

Placed timing
-------------

At SS with ideal clocks, the worst slack is +19.3 ps and no endpoint fails. The worst paths are the
register file's 32-bit counter increments, which end on their top bits. Every class of tile pin meets
with room:

==================================  ===========
worst slack into the tiles' pins    ps
==================================  ===========
``row_in*`` (row buses)             +40.4
``row_credit_in*``                  +84.6
``col_in*``                         +196.6
``col_credit_in*``                  +188.1
``link*_in_*`` (link data)          +90.5
``link*_out_credit*``               +156.8
``link*_link_up``                   +96.6
``congestion_in*``                  +44.3
``cfg_*``                           +51.0
``port_enable``                     +79.5
==================================  ===========

=====================================  =========  ========  =======
placement                              WNS (ps)   TNS (ps)  hold
=====================================  =========  ========  =======
first placement, 133.11 um tile        -91.4      -773      -12.9
120.96 um tile, plain flops            +20.6      0         -12.9
120.96 um tile, scan flops             +40.3      0         -5.9
118.8 um tile, scan flops              +19.3      0         -4.8
=====================================  =========  ========  =======

The corner tiles' link credit inputs, which set the first placement's worst slack, now meet with
+157 ps, since the tile registers them at the pin. No path of the top needs a tile budget or RTL
change at this stage.

Tile pins off the tracks
------------------------

The tiles mirrored about the y axis (``MY`` in columns 1 and 3 of row 0, ``R180`` in row 1) still have
410 pins off the vertical tracks, all of them the tile's M5 pins on its north and south edges. The
tile's M3 pins sit 9 nm and its M5 pins 12 nm past a track of their pitch (36 and 48 nm). A tile at
origin X in R0 needs ``X = t3 - 9`` modulo 36 and ``X = t5 - 12`` modulo 48 for the top's track
offsets t3 and t5, and a mirrored one ``X = t3 + 9 - W`` and ``X = t5 + 12 - W``. Both pairs can only
be solved if the two pin offsets agree modulo 12 nm (the common measure of the pitches), or differ by
6 nm, whatever the side W or the top's tracks. Rounding the side to a multiple of 2.16 um keeps the
horizontal pins on their tracks (2 off at most), but it cannot cure this.

The floorplan now lays the top's M5 tracks at the offset of the tile's M5 pins. A tile whose M5
tracks, and so its M5 pins, start 21 nm (or 9 nm) from its edge then lands with every pin on the tracks
in all four orientations. With a copy of the abstract whose M5 pins were moved by 9 nm, the floorplan
put all four columns on the tracks (``column 1 at x 148.842 um, 0 pins off the vertical tracks``).

Not checked
-----------

- The tile's fast view was older than its slow view in this run, and both views have ideal clocks,
  so the clock pin reads 1,723 fF and no insertion delay.
- Timing at FF was not run at this stage.
