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
sign-off run 4        +9.7      0         +9.3        n/a         0      14,113 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top (layout of commit 56f24d9, sign-off run 2)
----------------------------------------------

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +10.5     0         n/a         n/a         n/a     14,249 cells at synthesis
clock tree            +7.8      0         +5.0        n/a         n/a
global route          -88.1     -1.00     +2.8        30 edges    n/a
detailed route        n/a       n/a       n/a         n/a         16,101
final, SS             -96.7     -1.24     +2.1        n/a         16,101  176,638 um2 die
sign-off run 2        -88.6     -0.81     +2.0        n/a         failed  6,959 um2 of own cells
====================  ========  ========  ==========  ==========  ======  ==========================

The top's ECO stage was skipped, because the route was not clean. The tile figures up to the ECO come from the
flow logs of the build that sign-off run 4 read.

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
