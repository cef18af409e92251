Tile clock tree, routing, ECO and GDS
=====================================

These runs took the tile from its placed database through the clock tree (``make tile-clock``), global
and detailed routing (``make tile-route``), a timing ECO (``make tile-eco``), the final reports and views
(``make tile-final``) and the GDS (``make tile-gds``). The stages were first debugged on the placed tile of
the earlier RTL (placed WNS -134.8 ps), then run twice on the retimed RTL, whose placement met the clock
with ideal clocks. The tile routes without a violation in either case. It misses
setup by 80 to 110 ps at SS, on paths from the row inputs to the row buffer clock gates, and takes about 10,000
hold buffers, mostly on the scan chains.

Results on the retimed RTL
--------------------------

Timing is at SS for setup and FF for hold, in func mode. The clock and global route stages time both
corners in one session, each with its own libraries. Routed and final figures are on extracted wires.
The tile was run twice on the retimed RTL, on two placements a few minutes apart (placed WNS +1.3 and
+5.9 ps). The table gives the second run, and the last row the first run's final figures.

=====================  ========  ========  ========  =========  ======  ==========
stage                  WNS (ps)  TNS (ns)  hold      hold       DRC     area (um2)
                                           (ps, FF)  buffers
=====================  ========  ========  ========  =========  ======  ==========
placement (ideal)      +5.9      0         -6.9                         8,141
clock tree             -142.3    -13.4     +0.9      8,186              8,934
global route           -119.5    -13.2     +0.9      1,447              9,087
detailed route         -113.6    -18.0                          0       9,087
ECO                    -104.4    -9.5      +0.9      691        0       9,141
final, SS              -110.8    -14.7     +14.7                        9,141
                                           (SS)
final, FF              +25.9     0         +4.4                         9,141
final, TT              -21.7     -0.35     +10.0                        9,141
                                           (TT)
first run, final SS    -80.5     -7.8      +0.7                         9,114
=====================  ========  ========  ========  =========  ======  ==========

Each stage took 6 to 16 s of wall time and at most 1.6 GB. The whole back end, with the congestion
picture and the GDS, took 1 minute 39 seconds on 4 threads. The final SS figures come from a session
with the slow corner alone, whose port budgets count from a reference register chosen at that corner
only, and read 6 ps and 5 ns worse than the ECO's two-corner session.

Clock tree
----------

The tree is built from ``clk`` with BUFx4 to BUFx12f LVT buffers, a skew bound of 25 ps and clock
wires estimated on M5. The constraints are read again once the tree stands, so that the port budgets
count from the mean register arrival. In the second run the tree has an insertion delay of 241.6 to
255.3 ps at SS (13.7 ps of skew), a slew of at most 46.0 ps at a register clock pin and 51,400 um of
wire. The clock gates are reached 135 ps before the last register (101 ps in the first run).

With derates, the first run's final registers lie between 206 and 263 ps at SS, 122 and 155 ps at FF,
and 152 and 193 ps at TT. The 1,175 to 1,381 tree buffers include a root buffer behind each clock gate, with its own leaves
under it, so each gate is clocked 100 to 135 ps ahead of its registers. Every path into a gate enable
loses that time.

Limiting paths
--------------

Every failing setup path ends on a row buffer clock gate enable (``u_clock_gate.u_icg/ENA``) and
starts at a row input port (``row_in5_column[1]`` and the like), whose budget is 450 ps from the mean
arrival::

    450.0  721.6 ^ input external delay
     59.2  872.4 ^ _38104_/Y (AND3x1_ASAP7_75t_SL)
    147.1  823.1   clock network delay (propagated)
    -55.3  747.8   library setup time
                  -132.3   slack (VIOLATED)

The path has 226 ps after its budget, of which the early gate clock takes about 125 ps and the gate's
setup 55 ps, leaving under 50 ps for the column decode. Setup repair could not shorten it, and took its
changes back because the full timing was worse. The fix lies in the RTL: derive the entry enables from the registered row input
(one cycle later, with the write itself), so that no port drives a gate enable. Larger gates help
little. On the earlier RTL, ICGx2 and ICGx4 in place of ICGx1 gained 12 to 13 ps of WNS.

Hold
----

Hold repair dominates the area growth (+8.9% at the tree in the first run). Before repair, 12,154
endpoints fail hold at FF with a 10 ps margin. Most are scan inputs driven straight from the previous flop. A link that
crosses from one leaf buffer to another sees the 5% clock derates with little common path, about 14 ps
at FF, with the 8 ps uncertainty and about 9 ps of hold time against a clock-to-output of about 28 ps.
The port inputs, with a minimum delay of 0 from the mean arrival, fail by up to 39 ps for the same
reason. A margin of 5 ps instead of 10 saved only 720 buffers (6,966 against 7,688). Ordering each chain
by clock leaf after the tree would remove most of these buffers.

Global route
------------

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of each layer held back. Usage is 34%, but
three or four gcell edges end one track over the adjusted capacity, all with free tracks, at the top corner of
the east and west row bus pin windows. The tightest area, from (116.3, 28.5) to (119.1, 30.8) um, is at
104% of what detailed routing can fill.

On the earlier RTL the adjustment was varied at the same placement:

==========  ===========================
adjustment  edges over after repair
==========  ===========================
0.25        5
0.20        3
0.15        2
0.10        1
==========  ===========================

The overflow stays at the pin windows whatever the adjustment, so the adjustment stays at 0.25 and the
windows (0 to 30 um from the spine corner) are the place to widen. The picture
``build/router_tile/router_tile_congestion.png`` is drawn by the open global router on the same
placement, because the stage's own router keeps its grid to itself.

Detailed route, ECO and GDS
---------------------------

The detailed router reached no violations in both runs, from 5,577 after its first iteration. Fillers of all
three threshold flavours then fill the rows; decap cells are left out after routing. The database and
DEF are written before extraction.

The ECO extracts the routed tile, repairs slew, setup and hold (5 ps margin) on those wires, legalizes
only new and resized cells with the others locked, clears the wires of every net whose pins changed or
moved, and routes them again incrementally. In the second run it changed 904 cells and rerouted 1,829 nets,
with no violations left, mended the 0.6 ps hold miss of the routed tile, and gained 2.2 ns of TNS and
2 ps of WNS. The worst paths are the gate enables above, which it cannot shorten.

The GDS is streamed by KLayout from the final DEF with the platform's layer map, each LEF named by full
path, and every cell taken from the kit's GDS as an instance. The stream stops
if any placed cell has no layout.

Views
-----

The final stage writes the abstract (``router_tile.lef``) and timing views at SS, FF and TT, one corner a
session, from the extracted final layout and the constraints without driving cells. Unlike the placed
views, they include the clock tree.

Sign-off
--------

Sign-off's placement, grid and routing checks passed on the first run's final DEF and GDS::

    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  routing      6 of 6 items passed, 156 s
    figures: die_area_um2=14178 core_area_um2=13922 cell_area_um2=9062.5 wire_length_um=3.4385e+05

Not checked
-----------

Sign-off's slack, clocks, electrical, DRC, LVS, IR drop and equivalence checks were not run on this
layout, and shift-mode timing was not run at all. Hold was repaired in func mode only. The final figures
above come from the flow's own extraction, not from sign-off's.
