Run records
===========

Each record in this folder describes the runs that decided something: what was run, what it showed, and
what changed after it. The table gives the last run of each stage at each level. Setup is at SS with
``scan_en`` at 0, hold at SS and FF, both on estimated wires up to global route and on extracted wires after
detailed routing. DRC counts the detailed router's violations. Area is the placed standard-cell area, with
the tiles counted at the top as blocks.

Tile (layout of commit 021d1ae)
-------------------------------

====================  ========  ========  ==========  ==========  =====  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC    area
====================  ========  ========  ==========  ==========  =====  ==========================
synthesis             n/a       n/a       n/a         n/a         n/a    34,079 cells
placement, ideal      +33.1     0         +17.7       n/a         n/a
clock tree            +2.1      0         +10.0       n/a         n/a
global route          +4.2      0         +10.0       2 edges     n/a
detailed route, ECO   +4.4      0         +9.8        n/a         0
final, SS             +9.2      0         +14.8       n/a         0      8,702 um2, 63.2% of core
final, FF             +93.6     0         +9.8        n/a         0
sign-off runs 9, 10   +12.3     0         +9.6        n/a         0      14,113 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top (layout of commit 021d1ae)
------------------------------

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +22.5     0         +15.8       n/a         n/a     14,169 cells at synthesis
clock tree            +11.2     0         +5.0        n/a         n/a
global route          -35.9     -0.19     +5.7        607 edges   n/a
detailed route        n/a       n/a       n/a         n/a         0
ECO, one round and    +10.6     0         +8.3        n/a         0       32,345 cells placed
the routed repair
final, SS             +10.6     0         +8.3        n/a         0       176,638 um2 die
sign-off run 8        +13.3     0         +8.1        n/a         0       5,332 um2 of the top's
                                                                          own cells
====================  ========  ========  ==========  ==========  ======  ==========================

Both layouts come from ``make signoff`` in a fresh clone of commit 021d1ae (make_signoff.rst), whose two
sign-off runs passed every check (SIGNOFF PASS). Flat timing of the same layouts passes all four runs (func
SS setup +7.4 ps, FF hold +8.3 ps). The ECO delays no tile clock. Earlier layouts are in the records below:
the top of the flow of commit 7cb5865 passed sign-off run 5 at +0.28 ps setup and +2.6 ps hold with three
tile clocks delayed, and failed flat timing by 3.3 ps.

Tile ECO, release 1.1 (commit 0671274)
--------------------------------------

The functional ECO starts from the signed-off 1.0 tile (eco_1.1.rst). The top's own layout is that of 1.0,
timed on the new tile's views. All rows come from ``make eco-signoff`` in a fresh clone of commit 0671274; the
sign-off rows are its whole runs of ``router_tile_eco`` and ``router_eco``. The flow's final report gives a design
area of 8,762 um2, and sign-off's figure ``cell_area_um2`` reads 8,711 um2.

====================  ========  ========  ==========  ==========  =====  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC    area
====================  ========  ========  ==========  ==========  =====  ==========================
synthesis of the      n/a       n/a       n/a         n/a         n/a    34,166 cells
patched RTL
cones copied, routed  -175.6    -0.48     +9.8        n/a         0      107 gates added, 44 swept
repair, routed again  +3.4      0         +9.8        n/a         0      109 cells added
tile final, SS        +3.4      0         +13.6       n/a         0      8,762 um2 (flow)
tile final, FF        +93.2     0         +9.8        n/a         0
top final, SS         +10.8     0         +8.3        n/a         0      DEF unchanged
tile sign-off         +11.3     0         +9.6        n/a         0      8,711 um2 of cells
top sign-off          +13.1     0         +8.1        n/a         0      176,638 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Derivative at D = 4 (commit 3df0267)
------------------------------------

Release 1.1's function at ``BUFFER_DEPTH`` = 4 on a new outline (d4.rst). Every row comes from ``make
signoff-d4`` in a fresh clone of commit 3df0267, whose layouts equal the development build's byte for byte. Area
is the flow's final report; the sign-off rows are its whole runs of ``router_tile_d4`` and ``router_d4``.

Tile:

====================  ========  ========  ==========  ==========  =====  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC    area
====================  ========  ========  ==========  ==========  =====  ==========================
synthesis             n/a       n/a       n/a         n/a         n/a    43,839 cells
placement, ideal      +13.5     0         +19.2       n/a         n/a
clock tree            +0.2      0         +10.0       n/a         n/a
global route          +0.9      0         +10.1       9 edges     n/a
detailed route        +0.8      0         +13.3       n/a         0
ECO                   +3.1      0         +9.9        n/a         0
final, SS             -0.8      -0.001    +15.2       n/a         0      11,269 um2, 63.9% of core
final, FF             +85.5     0         +9.9        n/a         0
sign-off              +6.4      0         +9.7        n/a         0      17,935 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top:

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +25.8     0         +14.8       n/a         n/a
clock tree            -4.8      -0.01     +5.3        n/a         n/a
global route          -39.5     -0.41     +5.6        867 edges   n/a
detailed route        n/a       n/a       n/a         n/a         0
ECO, four rounds      +0.2      0         +6.0        n/a         0       u_tile6 clock delayed
final                 +0.2      0         +6.0        n/a         0       214,562 um2 die
sign-off              -4.0      -0.005    +3.1        n/a         0       5,742 um2 of the top's cells
====================  ========  ========  ==========  ==========  ======  ==========================

Derivative at D = 4, closure layouts (commit c084409)
-----------------------------------------------------

The layouts of the closure (d4_closure.rst), which the ``make signoff-d4`` run from a fresh clone of commit
c084409 rebuilt byte for byte (11:42 to 13:54 on 2026-12-25). Area is the flow's final report, and the sign-off
rows are that run's whole runs of ``router_tile_d4`` and ``router_d4`` (both SIGNOFF OPEN on the tile's listed
port buffer, every other check passed).

Tile:

====================  ========  ========  ==========  ==========  =====  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC    area
====================  ========  ========  ==========  ==========  =====  ==========================
synthesis             n/a       n/a       n/a         n/a         n/a    43,839 cells
placement, ideal      +18.0     0         +15.9       n/a         n/a
clock tree            -3.1      -0.003    +10.0       n/a         n/a
global route          -23.0     -1.72     +3.8        1 edge      n/a
ECO, routed repair    +3.0      0         +10.0       n/a         0
final, SS             +4.7      0         +6.9        n/a         0      11,226 um2, 63.6% of core
sign-off              +6.4      0         +7.4        n/a         0      17,935 um2 die
====================  ========  ========  ==========  ==========  =====  ==========================

Top:

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
placement, ideal      +32.0     0         +20.2       n/a         n/a
clock tree            -6.1      n/a       +5.8        n/a         n/a
global route          -27.5     n/a       +4.1        659 edges   n/a
ECO, five rounds      +2.9      0         +6.5        n/a         0       no tile clock delayed
and routed repair
final                 +1.2      0         +5.5        n/a         0       214,562 um2 die
sign-off              +1.3      0         +5.5        n/a         0       5,823 um2 of the top's cells
====================  ========  ========  ==========  ==========  ======  ==========================

Derivative at D = 4, port ECO (commit 5df3690)
----------------------------------------------

The closure layouts above with the tile's port buffer put back after its ECO and the top's ECO run again on the
tile's final views (d4_closure.rst, section Port ECO), as the ``make signoff-d4`` run from a fresh clone of commit
5df3690 built them (17:03 to 19:01 on 2026-12-25; both levels SIGNOFF PASS, flat timing failed at func SS). The
stages up to the tile's ECO and the top's ECO are those of the table above byte for byte.

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
tile port stage       n/a       n/a       n/a         n/a         0       one buffer, on col_in1_flit[64]
tile final, SS        +2.7      0         +6.9        n/a         0       63.6% of core
tile sign-off         +4.3      0         +7.4        n/a         0       17,935 um2 die
top ECO on the final  +2.7      0         +6.4        n/a         0       292 cells changed in five rounds
tile's views
top final             +1.2      0         +5.5        n/a         0       214,562 um2 die
top sign-off          +1.3      0         +5.6        n/a         0       5,822 um2 of the top's cells
====================  ========  ========  ==========  ==========  ======  ==========================

Derivative at D = 4, link port and output VC repairs (commit daa2bd5)
---------------------------------------------------------------------

Both levels laid out anew from synthesis on the repaired RTL by the ``make signoff-d4`` run from a fresh clone of
commit daa2bd5 (from 07:10 on 2026-12-26; d4_link_repairs.rst). Its layouts equal those of the development build
byte for byte, and so do those of the whole run of commit 1bebb0a (from 11:55 on 2026-12-26), whose sign-off
figures below are the same.

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
tile synthesis        n/a       n/a       n/a         n/a         n/a     45,741 cells, 8,869 um2
tile placement        +14.0     0         +14.7       n/a         n/a     61% utilization
tile clock tree       +1.2      0         +10.0       n/a         n/a
tile global route     -2.2      -         +10.0       resolved    n/a
tile detailed route   +4.1      0         +11.0       n/a         0
tile ECO              +9.9      0         +8.4        n/a         0       475 cells new or resized
tile port stage       n/a       n/a       n/a         n/a         0       three buffers put back
tile final, SS        +7.0      0         +7.8        n/a         0       11,383 um2, 64.5% of core
tile sign-off         +14.1     0         +7.7        n/a         0       17,935 um2 die
top ECO               +6.85     0         +8.1        n/a         0       three rounds from -64.1 ps
top final             +5.15     0         +7.5        n/a         0       214,562 um2 die
top sign-off          +6.3      0         +7.9        n/a         0       slack of the run above
====================  ========  ========  ==========  ==========  ======  ==========================

Derivative at D = 4, tile of 136.08 um (commit 3cafd7d)
-------------------------------------------------------

Both levels laid out on the 136.08 um tile, whose allowance of 10% follows the growth of the repaired layouts
(d4_tile_outline.rst), by the ``make signoff-d4`` run from a fresh clone of commit 3cafd7d (from 20:14 on
2026-12-26). Its tile DEF equals that of the development build and of the stopped run of commit 2c2138b.

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
tile synthesis        n/a       n/a       n/a         n/a         n/a     45,741 cells, 8,869 um2
tile placement        +11.1     0         +15.5       n/a         n/a     59% utilization
tile clock tree       +0.4      0         +9.7        n/a         n/a
tile global route     +2.0      0         +10.1       1 edge      n/a
tile detailed route   +3.0      0         +10.1       n/a         0
tile ECO              +7.6      0         +9.8        n/a         0       865 cells new or resized
tile port stage       n/a       n/a       n/a         n/a         0       no buffer put back
tile final, SS        +5.8      0         +17.0       n/a         0       11,480 um2, 63.0% of core
tile sign-off         +6.4      0         +9.5        n/a         0       18,518 um2 die
top global route      -69.0     -1.87     -12.5       71 edges    n/a
top ECO               +6.31     0         +10.1       n/a         0       five rounds from -61.4 ps
top final             +5.50     0         +9.6        n/a         0       220,278 um2 die
top sign-off          +5.7      0         +9.9        n/a         0       read from its reports; no verdict
top trim (14d87e8)    +16.42    0         +3.88       n/a         0       478 buffers removed, 46 resized
top sign-off (trim)   +16.6     0         +4.0        n/a         0       top-only check of 14d87e8
====================  ========  ========  ==========  ==========  ======  ==========================

The last two rows come from the top-only check of commit 14d87e8, whose build held the run of 3cafd7d up to the
top's port ECO (d4_tile_outline.rst, section Top-only check of 14d87e8); flat timing passes there (func SS
+5.3 ps), and fails on the final top of the run itself (-10.4 ps).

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
router/eco_bench.rst          the release 1.1 bench: predicted draws, the par run, its mutants
eco_1.1.rst                   the release 1.1 functional ECO: method, size, timing before and after
make_signoff.rst              ``make signoff`` from a fresh clone: both levels signed off
d4.rst                        the derivative at D = 4: outline, top grid halo, first whole sign-off
d4_closure.rst                the derivative's closure: extraction, link pins, ECO settings, flat timing, port ECO
d4_depths.rst                 the derivative's bench at D = 2 and D = 5 and against far ends of another depth
d4_mutants.rst                proofs of the surviving mutants on the derivative's RTL
d4_handoff.rst                the derivative's hand-off views, arcs and reference pins
d4_link_repairs.rst           the derivative's link port and output VC repairs: faults, bench, layouts, sign-off
d4_tile_outline.rst           the derivative's tile at 136.08 um after the repairs: cause, top ECO routing, sign-off,
                              the top's hold buffer trim against flat timing
============================  ==============================================================
