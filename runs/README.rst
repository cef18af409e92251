Run records
===========

Each record in this folder describes the runs that decided something: what was run, what it showed, and
what changed after it. The table gives the last run of each stage at each level. Setup is at SS with
``scan_en`` at 0, hold at SS and FF, both on estimated wires up to global route and on extracted wires after
detailed routing. DRC counts the detailed router's violations. Area is the placed standard-cell area, with
the tiles counted at the top as blocks.

Tile (layout of commit ad3ff76)
-------------------------------

====================  ========  ========  ==========  ==========  =====  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC    area
====================  ========  ========  ==========  ==========  =====  ==========================
synthesis             n/a       n/a       n/a         n/a         n/a    34,079 cells
placement, ideal      +33.1     0         +13.9       n/a         n/a
clock tree            +2.1      0         +10.0       n/a         n/a
global route          +3.4      0         +10.0       3 edges     n/a
detailed route, ECO   +6.4      0         +9.7        n/a         0
final, SS             +9.4      0         +16.3       n/a         0      8,719 um2, 63.3% of core
final, FF             +93.5     0         +9.7        n/a         0
sign-off run 6        +9.7      0         +9.3        n/a         0      14,113 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top (layout that the flow of commit 9fac6b3 builds)
---------------------------------------------------

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +30.7     0         +14.9       n/a         n/a     14,257 cells at synthesis
clock tree            -17.7     -1.09     +5.0        n/a         n/a
global route          -39.0     -0.29     +3.8        457 edges,  n/a
                                                      0 at the
                                                      mouths
detailed route        n/a       n/a       n/a         n/a         0
ECO, five rounds      -17.2     -1.95     +7.4        n/a         0
final, SS             -17.2     -1.95     +7.4        n/a         0       176,638 um2 die
====================  ========  ========  ==========  ==========  ======  ==========================

Sign-off run 3 read the layout of commit 19ffdac, the same up to the detailed route, whose ECO had taken
the port budgets from estimated wires: sign-off setup -26.8 ps (833 endpoints, 10.66 ns), hold +9.7 ps,
0 router violations, 0 judged DRC markers, 21.1 mW and 0.92% static IR drop (runs/router/signoff.rst). The
earlier top of commit 56f24d9 (sign-off run 2) left 16,101 routing violations and -88.6 ps.

Records
-------

============================  ==============================================================
record                        what it decided
============================  ==============================================================
router_tile/synthesis.rst     cell counts at D = 2 to 5, and ``BUFFER_DEPTH`` = 3
router_tile/placement.rst     the tile's side, pins and the paths fixed in the RTL at placement
router_tile/back_end.rst      the tile's first clock tree, routing, ECO and views
router_tile/signoff.rst       the tile's whole sign-off runs and their fixes
router/constraints.rst        the top's constraints and port budgets
router/floorplan.rst          the top's floorplan, channels, spine and margins
router/placement.rst          the top's first placement and global route
router/tile_views.rst         the top on the depth-3 tile views
router/back_end.rst           the spine registers, scan ends, mirrored tile pins and routing
router/signoff.rst            the top's whole sign-off run and the project's own checks
============================  ==============================================================
