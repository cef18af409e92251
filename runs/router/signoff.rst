Top sign-off runs
=================

Each run is a whole ``signoff run signoff/router.toml`` on the routed top that ``make top`` built, with the
tile's views and GDS from the tile's signed-off layout (Tile sign-off runs, run 5).

Run 1 (stopped)
---------------

Run 1 read the routed top of commit f6b8b06 and stopped its netlist checks at once: the synthesis tool that
reads the layout's netlist refused an instance and a net of one name (``scan_enable_0_0``), which the scan
script gave each buffer of the scan_en tree and its output net. Commit 56f24d9 names the nets apart, and the
top was built again from synthesis.

Run 2
-----

Run 2 read the routed top of commit 56f24d9 (``signoff run signoff/router.toml --record``, 15:51 to 16:59).

.. code-block:: text

   FAIL  crossings    1 of 2 items passed      78 crossings with no [[crossing]] entry
   FAIL  grid         6 of 7 items passed      620 supply pins are on no net of their kind: scan_enable_0_0/VDD ...
   FAIL  parasitics   0 of 3 items passed      34 of 56354 loaded nets have no or partial parasitics
   FAIL  electrical   10 of 13 items passed    4 pins over slew; 189 ports meet logic with no buffer
   FAIL  slack        35 of 36 items passed    setup/func/SS: -0.088554 ns, 63 of 20524 endpoints miss
   ERROR power        0 of 1 items passed      instance scan_out\[16\]_buffer:Y not found
   ERROR ir           0 of 1 items passed      (as power)
   FAIL  lvs          5 of 7 items passed      15651 n-wells reach no tap; 1046 shorts
   FAIL  routing      4 of 44 items passed
   FAIL  sdc          21 of 23 items passed    scan_in and scan_out in func: [0, 0] ns, max above 0
   FAIL  drc          3 of 13 items passed     M2.S.6, M3.S.6 and others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed      12.876 flits a cycle, 9 cycles of latency
   SIGNOFF FAIL router (not signed off): 18 passed; failed: crossings, grid, routing, power, ir, drc, lvs,
   parasitics, slack, electrical, sdc

Passed: lock, placement, size, structure, equiv, design, rtl, bench (16 items), corners, coverage, clocks,
exceptions, constrained, mutants (27 of 30, control 19 of 20 in the bench's own mutant runs),
gatesim, levels (the tile's run 5 says PASS on the same GDS and RTL) and goals.

=============================  ===============================================  ======================
failed item                    cause                                            state
=============================  ===============================================  ======================
crossings                      no [[crossing]] entries at the top               entries added in
                                                                                commit 6bbecb2;
                                                                                ``--only crossings``
                                                                                passes 8 of 8
grid                           scan buffers made after the grid's connections   flow fixed (9d8986d)
power, ir                      brackets in a scan output buffer's name          flow fixed
electrical, port buffers       no buffers on the top's ports                    flow fixed
lvs, n-wells                   rows not filled, since the ECO was skipped       flow fixed
routing, drc, lvs shorts,      16,101 violations left by detailed routing at    open
parasitics                     the channel mouths (Top scan, clock tree and
                               routing)
slack                          row bus repeater chains, -88.6 ps                open
electrical, slew               4 repeaters over 320 ps on the unfinished route  open
sdc                            func budgets of the scan ports                   open, cause not found
=============================  ===============================================  ======================

The flow with the fixes was run once into a separate build folder (``make top TOP_BUILD=build/router_next``):
placed WNS +9.95 ps, final setup -80.7 ps, and 14,701 violations left by detailed routing. It was not signed
off. Every open item stands in signoff/pending.

Run 3
-----

Run 3 read the routed top that the flow of commit 19ffdac built, with registers beside their sources, planned
row bus repeaters and an ECO of five rounds (``signoff run signoff/router.toml --record``, 20:53 to 21:58, while
flat timing and the ECO of the next layout ran beside it). The pending list still held the rows of run 2.

.. code-block:: text

   PASS  placement, size, structure, design, equiv, rtl, bench (16), coverage, gatesim, crossings (8),
         mutants, corners, macros, clocks, constrained, exceptions, goals
   FAIL  grid, routing, power, ir, drc, lvs, parasitics, electrical, sdc: each only
         "nothing fails under the pending row router:CHECK: remove the row"
   OPEN  slack        35 of 36 items passed    setup/func/SS: -0.026819 ns, local5_in_flit[15] to
                                               u_tile6/link1_in_flit[15]; 833 of 20524 endpoints miss, 10.66 ns
   FAIL  levels       0 of 1 items passed      router_tile: no run of its own has judged this GDS
   SIGNOFF FAIL router (not signed off): 18 passed; failed: grid, routing, power, ir, drc, lvs, parasitics,
   electrical, sdc, levels; open: slack

Figures of run 3: 0 router violations, 0 judged DRC markers (the deck ran on 363 of 1,815 windows; 373,626
markers in 15 rules that stock blocks break too are not judged), power 21.1 mW, static IR drop 0.92% (6.44 mV)
with the bump sources, hold +9.7 ps (FF), clock skew 50 ps, 33,276 placed cells, 5,460 um2 of own cells.

=============================  ===============================================  ======================
failed item                    cause                                            state
=============================  ===============================================  ======================
grid, routing, power, ir,      fixed: the checks pass; their rows in            rows removed from
drc, lvs, parasitics,          signoff/pending were stale                       signoff/pending
electrical, sdc
slack                          link inputs into the tiles: the port budgets     open; the flow's final
                               count from the mean clock arrival, which the     report read -1.8 ps on
                               flow's final report took on estimated wires      estimated references;
                                                                                fixed in commit 9fac6b3,
                                                                                which reads -17.2 ps
levels                         the tile's GDS was streamed again (time          fixed: GDS without time
                               stamps only; DEF and netlist byte-identical)     stamps (flow/lib/gds.py),
                               after its run 5, so no run had judged its hash   tile run 6
=============================  ===============================================  ======================

The layout that the flow of commit 9fac6b3 builds differs from run 3's only in the ECO, whose rounds now read
the constraints on the extracted wires. It was not judged by a whole run; run 4 below judged part of it.

Run 4 (partial)
---------------

Run 4 read the current layout, that of the flow of commit 9fac6b3, with the pending list of commit 8aa0441
(``signoff run signoff/router.toml --only slack,levels,electrical,parasitics,sdc --out
build/signoff/router_run4``, from 22:43). A whole run did not fit in the session after the tile's run 6.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        35 of 36 items passed    setup/func/SS: -0.017959 ns, global3_in_flit[33] to
                                               u_tile3/link1_in_flit[33]; 448 of 20524 endpoints miss, 2.241 ns
   PASS  sdc          23 of 23 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL router (not signed off): 4 passed; open: slack

Own checks
----------

``make flat-timing`` stops on the routed top of commit f6b8b06, whose 293 scan_en nets were only partly
annotated. Run without that stop on copies of the inputs, it read func SS setup -98.5 ps over 628
endpoints, func FF setup +135.1 ps, shift setup met, and hold +21.4 ps (SS) and +2.1 ps (FF) in both modes.
``make ir-sum`` and ``make ir-maps`` need the top's drop files, which run 2 did not write (ir stopped), so
the drop summed at each tile instance is not measured. The tile's own drop is 3.45 mV on each rail (0.49%).
