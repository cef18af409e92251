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

Run 5: SIGNOFF PASS
-------------------

The build machine was replaced, so the tile was rebuilt and judged again (tile run 7), and the top was built
with the flow of commit 7cb5865 (``make top THREADS=4``): clock wires estimated by the extraction rules, M2
withheld in the north and south margins, and the ECO's tile clock delays on tiles 0, 3 and 5 with the tool's
routed repair after them (Top scan, clock tree and routing, section "Link inputs closed"). The flow's final
report read setup +4.22 ps and hold +5.14 ps. Before the run the setup row was taken out of signoff/pending,
which then held no row. Run 5 (``signoff run signoff/router.toml --record -j 8``, 02:39 to 03:39 on
2026-12-24) judged that layout whole.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1672 s
     setup/func/SS    0.000279 ns (at least 0), global4_in_flit[33] to u_tile7/link1_in_flit[33]
     output_setup/func/SS  0.048978 ns, u_tile3/link1_out_flit[38] to global3_out_flit[38]
     hold/func/FF     0.002581 ns (at least 0), global0_in_flit[70] to u_tile0/link0_in_flit[70]
     setup/shift/SS   0.45203 ns
   PASS  power        4 of 4 items passed      155.6 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed      VDD 1.1781 %, VSS 1.2687 % (at most 1.6)
   PASS  routing      6 of 6 items passed      0 opens, 0 shorts, 0 violations of 39027 signal nets
   PASS  drc          3 of 3 items passed      ran 258 rules
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed    worst slew row_tap13586/A 0.2984 ns (at most 0.32)
   PASS  levels       1 of 1 items passed      build/signoff/router_tile/report.json says PASS
   PASS  goals        2 of 2 items passed      12.876 flits a cycle, 9 cycles of latency
   PASS  mutants      2 of 2 items passed      27 of 30, control 19 of 20
   PASS  coverage     3 of 3 items passed      lines 100 %, branches 99.293 %
   SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, lvs, placement,
power, slack, corners, grid, macros, drc, clocks, constrained, exceptions, sdc, ir, routing, levels and goals
among them. The margins are thin: setup +0.28 ps on the link inputs into tile 7 (whose clock the ECO left, since
its outputs had only +22.4 ps against the buffer's 31 ps) and hold +2.6 ps at FF into tile 0, whose clock it
delayed. The flow's final report read +4.4 ps into tile 7; sign-off reads about 4 ps less there.

Power and IR. Run 5 counts each tile copy with the tile run's power (16.9 mW each), so the top's total is
155.6 mW and its drop 1.18% and 1.27%. Runs 2 and 3 had counted only the top's own cells (21.1 mW in run 3),
because no tile run had judged the tile GDS that they read (levels failed in run 3), so their drops (0.92% in
run 3) and the sums of the session before (0.52% at most) left the tiles' currents out.

Run 6 (stopped)
---------------

Run 6 read the top built on the tile of tile run 8 (link inputs at a minimum of 15 ps; flow final report
+8.25 ps setup, +7.00 ps hold, no tile clock delayed) from 04:19, and had passed slack (36 of 36),
electrical, lvs, mutants and power when it was stopped at 05:08: tile run 8 had failed, so levels could not
pass, and the change was reverted (Top scan, clock tree and routing, run N). Run 5 stands for the current
flow.

Run 7
-----

Run 7 (``signoff run signoff/router.toml --record -j 8``, 07:04 to 07:55 on 2026-12-24) read the top that
``make top THREADS=4`` built from commit 88ba080 on the tile of tile run 9 (link inputs at a minimum of 15 ps,
``scan_en`` tree repaired for slew). The flow's final report read +7.70 ps setup and +7.35 ps hold, and its ECO
delayed no tile clock (Top scan, clock tree and routing, run O).

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS   0.01047 ns (at least 0), local5_in_flit[12] to u_tile6/link1_in_flit[12]
         hold/func/FF    0.00715 ns (at least 0), ring_in_data[36] to u_ring_stop.ring_out_data[36]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed    worst slew rebuffer35719/A 0.3026 ns (at most 0.32)
   PASS  power        4 of 4 items passed      155.2 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed      VDD 1.0216 %, VSS 1.0056 % (at most 1.6)
   PASS  routing      6 of 6 items passed      0 opens, 0 shorts, 0 violations of 39050 signal nets
   PASS  levels       1 of 1 items passed      build/signoff/router_tile/report.json says PASS
   PASS  goals        3 of 3 items passed      12.876 flits a cycle, 9 cycles, die 176,638 um2 (at most 176,700)
   SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===============  ===============
figure                 run 5            run 7
=====================  ===============  ===============
setup slack (SS)       +0.28 ps         +10.5 ps
hold slack (FF)        +2.6 ps          +7.2 ps
tile clocks delayed    0, 3 and 5       none
power at the workload  155.6 mW         155.2 mW
static IR drop         1.27 %           1.02 %
=====================  ===============  ===============

Sign-off now reads setup 2.8 ps above the flow's final report, where run 5 read it 3.9 ps below: the worst
paths are link inputs into tile 6, which the tile's view gives as a pin with its input buffer, and no more
hold buffers behind it. The worst hold is the register ring's feed-through at FF, a path of the top alone.
Flat timing of this layout passed all four runs: func SS setup +4.6 ps (``local5_in_flit[5]`` into tile 6,
through the tile's input buffer and logic), hold +25.1 ps; func FF setup +137.0 ps, hold +7.3 ps; shift SS
and FF likewise met. Flat timing reads those tile-6 inputs 5.9 ps below sign-off, since sign-off ends them at
the tile's pin with the setup time that the tile's view gives, and flat timing follows the path through the
tile's input buffer and logic to the register on the tile's own extracted wires and clock tree.

Run 8
-----

Run 8 is the top's sign-off in ``make signoff`` from a fresh clone of commit 021d1ae (08:34 to 09:21 on
2026-12-24; Sign-off from a fresh clone). The layout is that of the ECO with the routed repair's margins of
12 ps and 8 ps (Top scan, clock tree and routing, run P), whose final report read +10.62 ps and +8.31 ps.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS   0.013299 ns (at least 0), local0_link_up to u_tile4/link0_link_up
         hold/func/FF    0.008091 ns (at least 0), ring_in_data[39] to u_ring_stop.ring_out_data[39]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed    worst slew rebuffer35661/A 0.3006 ns (at most 0.32)
   PASS  ir           2 of 2 items passed      VDD 1.0216 %, VSS 1.0056 % (at most 1.6)
   PASS  levels       1 of 1 items passed      build/signoff/router_tile/report.json says PASS
   SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against run 7, setup rose from +10.5 ps to +13.3 ps and hold from +7.2 ps to +8.1 ps. Both keep more than
the +5 ps aimed at. The worst setup paths are the link inputs into the tiles of the south row, ending at the
tile's pin, and the worst hold path is the register ring's feed-through at FF, which lies in the top alone.
Flat timing of this layout reads func SS setup +7.4 ps and FF hold +8.3 ps.

Own checks
----------

``make flat-timing`` stops on the routed top of commit f6b8b06, whose 293 scan_en nets were only partly
annotated. Run without that stop on copies of the inputs, it read func SS setup -98.5 ps over 628
endpoints, func FF setup +135.1 ps, shift setup met, and hold +21.4 ps (SS) and +2.1 ps (FF) in both modes.
``make ir-sum`` and ``make ir-maps`` need the top's drop files, which run 2 did not write (ir stopped), so
the drop summed at each tile instance is not measured. The tile's own drop is 3.45 mV on each rail (0.49%).

On the layout of run 5: ``make checks`` 35 of 35 pass, ``make scan`` shifts all 8 tile chains and all 17 top
chains, and ``make equiv`` proves both routed netlists equal to the RTL. ``make ir-sum`` adds the top's drop
at each tile instance from run 5 to the tile's own from tile run 7: at most 10.25 mV (1.46%) on VDD at
u_tile1 and 9.94 mV (1.42%) on VSS, against 2.4% (Static IR drop at the tile instances). ``make flat-timing`` fails one of its four
runs: func SS setup -3.3 ps over 13 endpoints (26.0 ps in all), the link inputs of ``global4`` into tile 7
and one ``local3`` input into tile 5; func FF setup +135.8 ps, shift met at both corners, hold +22.1 ps
(SS) and +8.9 ps (FF) in func and +9.7 ps (FF) in shift. Flat timing sees the tile's input buffer (about
40 ps) and three hold buffers (about 96 ps) behind each of those pins, and reads those paths 3.6 ps slower than
sign-off does through the tile's view (+0.28 ps). The miss is listed in signoff/pending under the project's own key.


Surviving mutants
-----------------

The mutants check draws the same 30 mutants over all modules and 20 in control logic at every run, because the
draw follows each expression's own text. It ran twice as ``signoff run signoff/router.toml --only mutants -j 4
--out build/mut_router`` on 2026-12-24: on commit 88ba080 (06:29 to 06:44) and on the testbench of commit
ab3969b (07:04 to 07:17).

======  =======  =================================  ===================================================  ==================
mutant  draw     place                              change                                               answer
======  =======  =================================  ===================================================  ==================
16      all      rtl/output_lane.sv:83, lane 6 of   read select of entry 1 stuck at 0, so the lane       equivalent
                 ``u_tile3.u_output0`` (global2)    shows entry 0 while its read pointer is 1
21      all      rtl/lfsr.sv:19,                    bit 10 of the generator's seed inverted              open
                 ``u_tile4.u_input0`` (local0)      (0x8381 for 0x8781)
28      all      rtl/destination_table.sv:60,       line 14 of the destination select inverted in the    caught by
                 ``u_tile6.u_input1`` (local5)      term of group 48                                     ``test=tables``
94      control  rtl/output_unit.sv:261,            a flit sent on VC 2 without a returned credit no     equivalent
                 ``u_tile0.u_output0`` (global0)    longer lowers that VC's credit count
======  =======  =================================  ===================================================  ==================

==================================  ================  ==============  ======================
run                                 over all modules  control logic   survivors
==================================  ================  ==============  ======================
06:29, commit 88ba080               27 of 30          19 of 20        16, 21, 28 and 94
07:04, commit ab3969b               28 of 30          19 of 20        16, 21 and 94
10:06, commit 20d9e88               28 of 30          19 of 20        16, 21 and 94
==================================  ================  ==============  ======================

The third run (``signoff run signoff/router.toml --only lock,design,bench,coverage,mutants --record -j 4``)
read the testbench change merged after ``make signoff``, whose top sign-off run 8 had read the testbench
before it (27 of 30). It recorded no figure that differs from runs/signoff.csv. The tile's run of the same
kind at 10:21 gave 28 of 30 and control 20 of 20, as before.

The figures count hung mutants as caught (two over all modules, one in control logic). Two more control
mutants were proved equivalent by the check itself and replaced in both runs.

Mutant 28 makes local5's input unit miss group 48, and read group 48's entry together with that of every other
group whose low index is 0. No run had an entry for group 48 and sent a head to it from local5. The tables run
now fills the table after its other steps and sends one head from every input to every group, once with the
group as destination and once as intermediate group (2,016 one-flit packets). A wrong or missing term of either
table lookup in any input unit then discards a head or sends it to another port. Each run's tables also take
one group from every block of eight now, since a run whose own group was its block's pick had no entry in that
block before. The tables run grew from 3 to 7 us of simulated time (3.4 s), most of it the 54 ring writes.

Mutants 16 and 94 sit in output units of global ports and touch only VC 2. A global output carries VC 0 and 1
alone (Router interface, section Routing): the input unit's route gives a global port VC 0 when
``global_hops`` is 0 and VC 1 otherwise, a body flit takes its head's route and an aborted tail its packet's,
and the subswitch writes the route's output VC into the vc field of the column flit. The column buffer lanes of
VC 2 and 3 (lanes 2, 3, 6 and 7) of a global output unit are therefore never written and never pop. Mutant 16
changes lane 6's front flit only while its read pointer is 1, and mutant 94 changes VC 2's count only in a cycle
that sends on VC 2, which needs lane 2 or 6 to hold a flit, so neither can change an output of the router.
``make mutant-proofs`` (commit ba26d42, 08:11) proves the output unit's part: from a start of zeros, with
column flits of VC 0 and 1 only, the fill and read pointer of those four lanes stay 0 (PASS); with flits of any
VC the same property fails at step 1, as it must. A miter of the whole output unit against each mutant was tried
first and gave no answer in 35 minutes, so it was stopped. The route side of the argument rests on reading the
RTL and on the bench, which checks the VC of every delivered flit against the reference model.

Mutant 21 moves local0's pseudo-random sequence by a fixed number of steps, so local0 draws other intermediate
groups. That is a change at the ports, but the specification leaves the generator free: it asks only for a
legal draw (Router interface, section Routing), and the plan says only that a 16-bit maximal LFSR is seeded from
the port number. No test written from the specification can catch it. Catching it needs the specification to
give the taps, each port's seed and the cycle in which a head reads the generator, so that the reference model
can predict every Valiant choice. It stays open.

``signoff run signoff/router.toml --only lock,design,bench,coverage -j 4 --out build/func_router`` (07:21 to
07:26) passed on commit ab3969b: bench 16 of 16, lines 100 %, branches 99.293 % (281 of 283, the two that run 5
missed too), 12.876 flits a cycle and 9 cycles of latency as before. The twelve runs took about 20 s together.

Release 1.1: the top on the ECO tile
------------------------------------

The same ``make eco-signoff THREADS=8`` run from a fresh clone of commit 0671274 (Tile sign-off runs,
section Release 1.1) rebuilt the 1.0 top, whose DEF and GDS equal those of run 8 byte for byte, timed it on the
ECO tile's views, merged the ECO tile's GDS into it, and ran ``signoff run signoff/router_eco.toml --record``
whole (20:53 to 21:54 on 2026-12-24). Beside it, flat timing, the floorplan and scan targets, the scan shifts,
equivalence of both ECO netlists with the patched RTL and the four-state run passed on the ECO layouts, and
``make eco-top-unchanged`` found the top's DEF and netlist equal to 1.0's. The whole run took 109 minutes.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
           note: timed by the project's Liberty views as given, not flat: router_tile
   PASS  mutants      2 of 2 items passed
           note: survivor 17 (all): .../eco/src/rtl/output_lane.sv:83: ... stuck at 0, in the logic of u_tile3.u_output0...
           note: survivor 94 (control): .../eco/src/rtl/output_unit.sv:261: ... stuck at 0 in 'credit_count[w] <= '0;' ...
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=156.57 period_ns=0.676 setup_slack_ns=0.013145 hold_slack_ns=0.008091 ...
   SIGNOFF PASS router_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ==============  ==============
figure                      run 8 (1.0)     1.1 ECO tile
==========================  ==============  ==============
setup                       +13.3 ps        +13.1 ps
hold                        +8.1 ps         +8.1 ps
power with the eight tiles  155.2 mW        156.6 mW
static IR drop              1.02%           1.03%
summed at a tile instance   1.44%           1.41% (VSS at ``u_tile1``)
flat timing, func SS setup  +7.4 ps         +4.4 ps
flat timing, func FF hold   +8.3 ps         +8.3 ps
mutants                     27 of 30        29 of 30 (control 19 of 20)
==========================  ==============  ==============

The frozen table starts from the 1.0 netlist and keeps ports, netlist and logic. Its DEF could not be the start,
since it equals the 1.1 DEF and sign-off refuses a start that is the final layout itself (a partial run said
``error run: frozen.start is the final layout itself``). Survivor 17 is mutant 16 of 1.0 under a new number.
``runs/router/ir_eco`` holds the maps and sums that ``make ir-sum`` and ``make ir-maps`` wrote in this run, as
generated files.
