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
sign-off runs 6, 7    +9.7      0         +9.3        n/a         0      14,113 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top (layout that the flow of commit 7cb5865 builds)
---------------------------------------------------

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +30.7     0         +14.9       n/a         n/a     14,249 cells at synthesis
clock tree            +8.8      0         +5.2        n/a         n/a
global route          -24.7     -0.24     +5.2        1,202       n/a
                                                      edges, 0
                                                      at the
                                                      mouths
detailed route        n/a       n/a       n/a         n/a         0
ECO, five rounds,     +4.2      0         +5.1        n/a         0       32,319 cells
tile clock delays,                                                        (``make checks``)
routed repair
final, SS             +4.2      0         +5.1        n/a         0       176,638 um2 die
sign-off run 5        +0.28     0         +2.6        n/a         0       5,349 um2 of the top's
                                                                          own cells
====================  ========  ========  ==========  ==========  ======  ==========================

Sign-off run 5 read this layout whole and passed every check (SIGNOFF PASS): setup +0.28 ps on the link
inputs into tile 7, hold +2.6 ps at FF, 0 router violations, 155.6 mW with the tiles' power and 1.27% static
IR drop (runs/router/signoff.rst). Flat timing of the same layout misses func SS setup by 3.3 ps on 13 link
inputs into tiles 7 and 5. The earlier layout of the flow of commit 9fac6b3 ended at -17.2 ps in the flow
and -18.0 ps in sign-off run 4.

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
router/handoff.rst            the views for chip integration, their checks and manifest
============================  ==============================================================
