Tile floorplan and placement
============================

This run took the tile at D = 4 from the synthesized netlist to a placed database (``make tile-place``),
with the clock tree built once as a trial (``make tile-clock``). It decided the tile side, the pin
windows, the strap pitch and the scan chain order. Placed timing misses the 34 ps allowed at this
stage, and the paths that set it are RTL paths, listed below with the change that would help.

Floorplan
---------

The side is derived in the floorplan script from the synthesized area. The scan twins are summed cell by
cell, and 12% more covers the clock tree, taps, hold buffers and timing repair. The core is then square
at 64% of that final area, on whole rows, and the die adds 0.54 um (two rows) on each side.

====================================  ==========
item                                  value
====================================  ==========
synthesized cell area                 8,519 um2
scan twins                            +1,439 um2
final area estimate (x 1.12)          11,153 um2
core side at 64%                      132.03 um (489 rows)
die side                              133.11 um
cell area after placement and repair  10,345 um2 (59% of the core)
cell area after the trial clock tree  10,795 um2 (62%)
====================================  ==========

The taps (TAPCELL, 25 um apart) and endcaps add 2,205 cells. Pins are placed after the grid, so that
they keep clear of the straps, on M2, M4 and M6 at the east and west edges and on M3 and M5 at the
north and south edges.

=====  =========================================================================  ===========
edge   ports                                                                      window
=====  =========================================================================  ===========
north  ``link0_*``                                                                west half
north  ``link1_*``                                                                east half
west   ``row_in0/2/4/6_*``, ``row_credit_out0/2/4/6_*``, ``row_out0_*``,          0 to 30 um
       ``row_credit_in0`` to ``3``
east   ``row_in1/3/5/7_*``, ``row_credit_out1/3/5/7_*``, ``row_out1_*``,          0 to 30 um
       ``row_credit_in4`` to ``7``
south  ``col_in0/2_*``, ``col_credit_out0/2_*`` (output unit 0)                   west half
south  ``col_in1/3_*``, ``col_credit_out1/3_*`` (output unit 1)                   east half
south  ``scan_in[c]``, ``scan_out[c]``                                            eighth c
south  column outputs and credits, congestion, occupancy, configuration,          whole edge
       counters, ``clk``, ``rst_n``, ``tile_index``, ``port_enable``,
       ``scan_en``
=====  =========================================================================  ===========

The grid has M1 and M2 rails, and M5 and M6 strap pairs every 10.8 um (0.12 um and 0.288 um wide). The
M6 straps are the VDD and VSS pins. At 3 W/mm2 the rails fed every 10.8 um drop about 0.5 mV and the
M2 to M5 via stacks about 0.2 mV, well inside the tile's 0.8% (5.6 mV), so the pitch was doubled from
the kit's example to give M5 and M6 tracks back to signals. The drop is not yet analysed.

Scan
----

All 19,741 flops were swapped for SDFH twins of the same size and flavour after the floorplan, with SE on
``scan_en``. After global placement they were stitched into 8 chains of 2,467 or 2,468 flops. The core
is cut into 16 stripes, walked up one and down the next, so chain c covers about the eighth of the width
above its own pins. Each chain starts at ``scan_in[c]`` and ends on ``scan_out[c]``, whose tie cell is
removed. A check of the placed database found no open SI or SE pin.

Timing
------

Placed timing is at SS in func mode, with ideal clocks, 5% derates, 20 ps setup uncertainty and
estimated wires::

    worst slack max -134.81
    tns max -115228.97
    worst slack min -9.39

=====================  ==========  ==========  =========  ===========
step                   WNS (ps)    TNS (ns)    hold (ps)  area (um2)
=====================  ==========  ==========  =========  ===========
global placement       -186.8      -130.0                 10,022
repair                 -138.9      -122.3                 10,345
detailed placement     -134.8      -115.2      -9.4       10,345
trial clock tree       -147.3      -199.2      +0.8       10,795
=====================  ==========  ==========  =========  ===========

An earlier run on the first RTL placed at -243 ps, led by ``cfg_own_group`` and ``cfg_read_index``
feeding deep logic straight from the pins. Registering the configuration inputs at the tile boundary
took those paths to +88 ps or better and the tile to the figures above.

The trial tree had 233 to 255 ps of insertion delay and 22 ps of skew. Its hold repair added about 1,500
buffers, mostly on the scan chains. Its worst path ends on a row buffer clock gate enable, which sees the
gate's earlier clock.

Limiting paths
--------------

The worst failing endpoint of each group, at detailed placement:

==================================================  ========  =============================================
path                                                slack     change in the RTL that would help
==================================================  ========  =============================================
row buffer ``front_select`` to subswitch            -134.8    keep each lane's front route, head and tail
``col_flit``, VC and row arbiter masks                        flags in registers, and decode eligibility
                                                              from them, so the pick does not read
                                                              the lane storage
``tile_index`` to row buffer counts                 -131.6    register ``tile_index`` in the tile, as the
                                                              configuration inputs are
``row_in*`` to row buffer counts                    -120.9    register the destination column match, or
                                                              the whole row input, before the count update
``row_buffer`` lane to lane (``front_select``)      -108.4    the same front registers, and a count
                                                              update that selects late on the grant
``u_input`` pending credit counts                   -105.3    one-hot round-robin pick on registered
                                                              non-zero flags, counts updated in parallel
``rst_n`` to subswitch and arbiter state            -101.3    register ``rst_n`` in the tile and spread
                                                              the registered copy over a whole cycle
``row_credit_in*`` to input unit credits            -90.2     register incoming credits at the pins, which
                                                              lie 130 um from the input units
``col_in*``, ``col_credit_in*`` to counts           -48.3     as for the row credits
``link*_out_credit*`` to output credit counts       -31.6     as for the row credits
``row_out*``, ``row_credit_out*`` outputs           -20.7     launch registers nearer the spine corner, or
                                                              a copy of each launch register there
==================================================  ========  =============================================

1,390 register-to-register endpoints fail. Repair stopped early on its own judgment that the target was
out of reach, so about 20 to 30 ps may still come from repair once the RTL paths above are shorter.

Views and picture
-----------------

The abstract (``build/router_tile/views/router_tile.lef``) and the timing views at SS and FF
(``router_tile_SS.lib``, ``router_tile_FF.lib``) are written from the placed database, one corner a
session, with the functional constraints less their driving cells. They have ideal clocks, so their
clock-to-output and setup figures leave out the tree. The picture of the placed tile is
``build/router_tile/router_tile_placed.png``, with the input units in green, the row buffers in yellow,
the subswitch in cyan and the output units in magenta.

Sign-off's early checks on ``build/router_tile/place/router_tile.def`` passed lock, placement (taps),
exceptions, constrained and sdc. A first early run failed its sdc check on ``tile_index`` with an input
delay of 0, so the strap now takes the 450 ps spine budget.

Not checked
-----------

Global and detailed routing, IR drop, DRC, equivalence and shift-mode timing were not run. Hold was
repaired only in func mode, where the scan inputs are timed too.
