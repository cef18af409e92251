Derivative at D = 4: first layouts and sign-off
===============================================

The derivative is release 1.1's function with ``BUFFER_DEPTH`` = 4 (Router plan, section Derivative at D = 4).
``make d4-src`` copies release 1.1's patched RTL and bench to ``build/d4/src`` and applies the patch of ``d4/``
(the bench's check of the IDENTITY change cycle), and every 1.x target runs on that copy as ``make d4-TARGET`` in
``build/d4``, with the macro ``ROUTER_BUFFER_DEPTH=4`` and the derivative's two settings files
(``d4/tile.tcl``, ``d4/top.tcl``). These runs fixed the outline and took both levels through a first whole
sign-off.

The pictures of the final layouts are made by ``make doc-images-d4``:

.. image:: ../doc/images/router_d4.png
   :width: 600

.. image:: ../doc/images/router_tile_d4.png
   :width: 300

Tile outline
------------

Synthesis gives 43,839 cells (19,981 registers, 8,688 um2), 15% over the specification's 38,000 and 113 cells
over the depth sweep's 43,726. The first layout used the 1.x floorplan unchanged. Its 12% allowance over the scan
netlist gave 11,362 um2 of final cells, which rounded the side up to 136.08 um, and the cells grew only 10.1%:

.. code-block:: text

   floorplan: synthesized 8688 um2, scan twins +1457 um2, final estimate 11362 um2
   floorplan: core 135.00 um square, die 136.08 um square
   Design area 11169 um^2 61% utilization.

The derivative's tile allows 10% (``d4/tile.tcl``), which gives a 133.92 um side, and that layout grew 11.1% to
63.9% of its core. Any allowance from 7.8% to 11.3% gives this side.

==========================  ==============  ==============
figure                      first layout    derivative
==========================  ==============  ==============
allowance                   12%             10%
die side                    136.08 um       133.92 um
final cell area             11,169 um2      11,269 um2
utilization of the core     61.3%           63.9%
placed setup, ideal clocks  -3.5 ps         +13.5 ps
ECO, both corners           +3.6 ps         +3.1 ps
final report, SS            -3.0 ps         -0.8 ps
final report, FF hold       +9.8 ps         +9.9 ps
router DRC                  0               0
==========================  ==============  ==============

The final report's worst path is a tile output:

.. code-block:: text

   Startpoint: u_subswitch.row_credit_valid[3]$_DFF_P_
   Endpoint: row_credit_out3_valid (output port clocked by clk)
                         299.2  299.2   clock network delay (propagated)
                         252.3  928.3   clock network delay (propagated)
                                916.1 ^ g_row_buffer[2]...entry_data[5]$_DFF_P_/CLK
                        -450.0  466.1   output external delay
                                 -1.1   slack (VIOLATED)

The launching register is clocked 47 ps after the register that the port budgets count from. The final stage
times the slow corner alone, while the ECO times both corners in one session and saw this path with slack above
its margin. A setup margin of 7 ps in the ECO ended it at +5.9 ps and the final report at -1.1 ps, and one of
12 ps at +8.6 and -1.0 ps, both on the same path, so the margin was dropped and the ECO keeps its 1.x repair.
Sign-off, on its own extraction, reads the layout as the table below gives. The flow's reading stands in
``signoff/pending`` under the flow gate's own key ``router_tile_d4-flow-slack``.

Top outline and power grid
--------------------------

The top floorplan script derives a die of 603.396 by 355.590 um (214,562 um2) from the new tile, with channels of
11.736 um and a spine of 61.56 um. The first top layout routed with 50 violations, all on M6 at the east edge of
tiles 3 and 7:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD inst:u_tile7
   	bbox = (587.1600, 18.0330) - (587.2080, 18.3210) on Layer M6

An M7 strap of the east margin lies 48 nm from those tiles' edge, and the M6 and M7 via under it drew the
margin's M6 straps to 48 nm from the tile's M6 obstruction. The ECO does not run on a route with violations, so
that layout ended at -26.1 ps. ``d4/top.tcl`` gives the core grid a halo of 0.3 um round the tiles, which keeps
the straps on M1 to M6 clear of them and leaves the M7 straps over the tiles (24 and 25 over column 3, as
before). The second layout routed clean, and its ECO took four rounds and delayed the clock pin of ``u_tile6``.

===========================  ==============  ==============
top, worst setup at SS (ps)  first layout    with the halo
===========================  ==============  ==============
placement, ideal clocks      +30.8           +25.8
clock tree, after repair     -17.3           -4.8
global route                 -29.4           -39.5
router DRC                   50              0
ECO                          not run         4 rounds
final, setup                 -26.1           +0.22
final, hold                  +2.8            +6.02
===========================  ==============  ==============

The global route's worst setup, -39.5 ps, is 5.8% of the period, and the ECO closed it.

Bench at D = 4
--------------

The derivative's bench is release 1.1's with the check of the IDENTITY change cycle (``d4/tb_identity_cycle.patch``).
Its ``par`` run records the core cycle of each IDENTITY write's accept at the ring stop, and the reference model,
which still finds the change cycle from the heads' draws alone, fails unless that cycle is the fifth ``clk`` edge
after the accept. ``make identity-cycle`` runs it on release 1.1's RTL at D = 3 and at D = 4, and
``make identity-cycle-selftest`` on a copy of the RTL with one more register on the tiles' identity inputs:

.. code-block:: text

   identity-cycle: D = 3, 20 of 20 placed IDENTITY writes checked against clk edge 5 after their accept, 0 off it
   identity-cycle: D = 4, 20 of 20 placed IDENTITY writes checked against clk edge 5 after their accept, 0 off it
   identity-cycle-selftest: D = 3 caught, 23 writes off, first:
   ERROR draws: IDENTITY write of group 23 router 1 took effect in cycle 174, not in cycle 173 as its accept at the ring stop gives
   identity-cycle-selftest: D = 4 caught, 24 writes off, first:

The first two lines come from ``make signoff-d4``, the self-test from the work tree at commit 7345a52. All twelve
runs of ``make d4-bench`` passed in 82 s (the workload run gave 13.598 flits a cycle; sign-off's runs of the same
bench give 13.844, with their own random start). The simulation has no metastability or wire delay, so it gives the
fifth edge every time, and the sixth-edge case of Router interface rests on the RTL alone.

Sign-off
--------

``make signoff-d4 THREADS=8`` ran from a fresh clone of commit 3df0267 with an empty build folder, from 04:30 to
06:25 on 2026-12-25 (114 minutes). The clone was moved to commit f358064, which changes only the scan shift's
netlist paths (below), after the tile's layout and before any own check ran. Both layouts are byte for byte those
of the development build (tile DEF 5e8c4011..., top DEF 98ccef3d...).

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (2 min)
   signoff: d4-flow-top            PASS make d4-top (13 min)
   signoff: d4-bench               PASS make d4-bench (15 min)
   signoff: identity-cycle         PASS make identity-cycle (16 min)
   signoff: d4-xcheck              PASS make d4-xcheck (16 min)
   signoff: signoff-router_tile_d4 PASS SIGNOFF PASS router_tile_d4: 26 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, goals, faults, record (52 min)
   signoff: d4-flat-timing         FAIL make d4-flat-timing (89 min)
   signoff: d4-checks              PASS make d4-checks (90 min)
   signoff: d4-scan                PASS make d4-scan (92 min)
   signoff: d4-equiv               PASS make d4-equiv (92 min)
   signoff: d4-gate                PASS make d4-gate (92 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (96 min)
   signoff: signoff-router_d4      FAIL SIGNOFF FAIL router_d4 (not signed off): 28 passed; failed: slack;
                                   not applicable: frozen, antenna, rebuilt, faults, record (114 min)
   signoff: d4-ir-sum              PASS make d4-ir-sum (114 min)
   signoff: d4-ir-maps             PASS make d4-ir-maps (114 min)

The tile passes every check. The top fails one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1717 s
           fail setup/func/SS: -0.00401 ns (at least 0), global1_in_flit[36] to u_tile0/link1_in_flit[36];
           3 of 20524 endpoints miss, by 0.005446 ns in all

The input delay counts from the top's reference register at 554.7 ps, and the path reaches the tile pin at
988.3 ps through the port buffer and two inverters of the ECO. The flow's final report read the same layout at
+0.22 ps, so sign-off reads this path 4.2 ps slower than the flow. The runs wrote their figures to
``runs/signoff.csv`` (``--record``); there was no earlier record to compare with.

=====================================  ======================  ======================
figure                                 ``router_tile_d4``      ``router_d4``
=====================================  ======================  ======================
setup slack, func SS                   +6.4 ps                 -4.0 ps
hold slack (worst corner)              +9.7 ps (FF)            +3.1 ps (FF)
die                                    17,935 um2              214,562 um2
cells                                  43,839 synthesized,     14,201 synthesized, 364,814 at both levels
                                       54,963 placed
utilization                            63.9%
power at the workload, TT              18.83 mW                172.44 mW with the tiles
static IR drop, worse rail             0.48% (3.38 mV)         1.07% (7.52 mV)
throughput, workload run               13.844 flits a cycle    13.844 (goal of at least 11 met)
coverage, lines and branches           100%, 99.00%            100%, 99.31%
mutants, all and control               29 of 30, 20 of 20      29 of 30, 19 of 20
router DRC                             0                       0
=====================================  ======================  ======================

Mutant 12 of the tile was set aside by sign-off's rule (a clock gate's test pin) and mutant 14 survives, as in
release 1.1 (``u_input1.port_up``, a lane's reset stuck at 1). The top's survivors are 17 and 94, as in release
1.1. No test was added for them here.

Own checks of the derivative's layouts
--------------------------------------

=================================  ======================================================================
check                              result in ``make signoff-d4``
=================================  ======================================================================
flat timing (``d4-flat-timing``)   func SS setup -20.1 ps, 483 endpoints, -3.3 ns; func FF +121.6 setup,
                                   +9.8 hold; shift SS and FF met
IR sums (``d4-ir-sum``)            at most 1.34% (9.38 mV, ``u_tile0`` VDD), against 2.4%
IR maps (``d4-ir-maps``)           both rails at both levels and at each instance
scan shift (``d4-scan``)           tile 8 chains, 19,981 flops; top 17 chains, 165,302 flops, up to 10,324
equivalence (``d4-equiv``)         both routed netlists equivalent to the D = 4 RTL
four-state run (``d4-xcheck``)     pass
floorplan and scan targets         pass, both levels (``d4-checks``)
flow gate (``d4-gate``)            pass, with the tile's flow reading listed
early checks (``d4-early``)        pass, both levels
=================================  ======================================================================

Flat timing fails at func SS on the link inputs of the corner tiles' second units:

.. code-block:: text

   flat: port budgets of clk count from u_tile3/g_row_buffer[3]...entry_data[74]$_DFF_P_/CLK
   flat: result func SS setup_wns -20.1 setup_tns -3305.0 setup_failing 483 hold_wns 27.2 ...
     559.13  559.13   clock network delay (propagated)
     340.00  899.13 v input external delay
   ...
      31.66 1128.29 v u_tile0/hold16262/Y (BUFx2_ASAP7_75t_R)
     473.02 1149.02   clock network delay (propagated)
             -20.08   slack (VIOLATED)

Flat, the port budgets count from the mean arrival of all registers, which the tiles' registers dominate (559 ps
at SS), where sign-off at the top counts from the top's own registers (555 ps) and the tile's view. The capture
register in ``u_tile0`` is clocked at 473 ps, and the tile pads the link input with three hold buffers (about 100
ps) against its minimum input delay of 15 ps. In release 1.1 flat timing passed at +4.4 ps.

The scan shift's first run in the development tree read the 1.x tile's netlist: a make of the derivative
inherited the parent's ``TILE_BUILD``, which ``tools/scan.mk`` preferred to the build folder. The shift passed,
since both tiles have the same ports, and the flop count (15,715) showed the fault. Commit f358064 takes the
paths from the build folder alone, and ``make signoff-d4`` ran with it.

Releases 1.0 and 1.1
--------------------

The derivative changes only make variables and two flow scripts that 1.x reads: the tile's setup reads its
settings file only when a build names one, and the top's grid adds its halo only when the settings set one. In a
fresh clone of commit 7345a52 with an empty build folder (05:25 to 05:34), ``make tile-final tile-gds top``,
``make release-1.0-check``, ``make eco-src`` and the 1.1 ECO of both levels (``make tile-eco-final tile-eco-gds
top-eco-final top-eco-gds``) ran at 8 threads:

.. code-block:: text

   release-1.0-check: PASS, all 6 files equal the release's

and the 1.1 tile's DEF, GDS, netlist, LEF, three Liberty views and SS SPEF, and the 1.1 top's DEF, netlist, GDS
and SPEF equal those of the release 1.1 build byte for byte (12 of 12). The same check at commit 0214bac passed
too. A first try at commit 3727848 stopped the 1.0 floorplan, because an empty settings name was read as a file;
the fix is in commit 0214bac. Later commits change only documents, records, ``scripts/d4.mk`` and the pictures.

Hand-off views
--------------

``make handoff-d4 -j 4`` ran in the same clone after the sign-off runs, at commit f511dd4 (06:30 to 06:33). It
wrote 44 files and passed its 18 read-back checks, and its manifest is titled for the derivative and gives each
level's sign-off verdict:

.. code-block:: text

   Hand-off manifest, release derivative-d4
   - router_tile: from build/d4/router_tile/final; sign-off: PASS, signoff 1.6d, report of 2026-12-25 05:23:34
   - router: from build/d4/router/final; sign-off: FAIL, signoff 1.6d, report of 2026-12-25 06:24:46

The views carry the cells ``router_tile`` and ``router``. ``make handoff-arcs`` was not run on them.

Not run
-------

- The derivative's release bars (``--release``); the outline goals are not in its locked limits yet.
- ``make mutant-proofs`` on the derivative; ``make eco-bench`` (release 1.1's own bench is unchanged).

CI
--

``make ci THREADS=8`` with an empty ``HOME`` ran in a fresh clone of commit f511dd4 with an empty build folder,
from 06:08 to 06:34 (26 minutes), and passed all 28 steps. The derivative's lane ran beside the 1.x steps:

.. code-block:: text

   ci: step function-tile-d4 passed in 99 s
   ci: step function-router-d4 passed in 102 s
   ci: step identity-cycle passed in 52 s
   ci: step identity-cycle-selftest passed in 71 s
   ci: step place-tile-d4 passed in 44 s
   ci: step early-tile-d4 passed in 214 s
   ci: 28 passed, 0 failed

``.ci/run`` itself, whose first step installs packages, was not run here.
