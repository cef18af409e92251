Tile sign-off runs
==================

Each run is a whole ``signoff run signoff/router_tile.toml`` on the routed tile that ``make tile-final
tile-gds`` built from the commit named. Between runs only the items named changed. The fourth run wrote the
figures in runs/signoff.csv (``--record``).

=====  ==========================  =====================================================  ====================
run    layout                      failed                                                 fix
=====  ==========================  =====================================================  ====================
1      chains re-stitched by leaf  electrical: 8 scan outputs meet logic without a        buffer kept at each
                                   buffer; slack: hold in shift -6.3 ps at FF             scan output; 20 ps
                                   (``row_in5_flit[43]``, 89 endpoints); record: no row   spine minimum in
                                                                                          shift
2      tile pins on M5 alone       slack: hold in shift -7.4 ps at FF from                scan inputs at a
       (stopped after ir)          ``scan_in[2]`` to the first flop of its chain          minimum of 0, hold
                                                                                          repair with scan_en
                                                                                          free
3      hold repaired with scan     slack: hold in shift -3.6 ps at FF from                tile number at a
       (stopped after drc)         ``tile_index[1]`` (5 endpoints)                        minimum of 0
4      layout of commit ad3ff76    sdc: ``cfg_*`` in the shift constraints also named     inputs named one by
                                   the output ``cfg_table_rdata``                          one
5      same layout, commit         none: SIGNOFF PASS
       3bdaf35
6, 7   GDS without time stamps;    none: SIGNOFF PASS
       new build machine
8      link inputs at a minimum    sdc: link budget minimum of 0; electrical: 11          budget of 15 ps in
       of 15 ps (reverted)         ``scan_en`` tree pins at 323.4 ps of slew              both modes, slew
                                                                                          repair with scan_en
                                                                                          free
9      layout of commit 88ba080    none: SIGNOFF PASS
=====  ==========================  =====================================================  ====================

Runs 2 and 3 were stopped once their failing item was known, since the fix changed the layout. The fix of
run 4 touches only the shift constraints, and ``signoff run --only sdc,slack`` passed on it before run 5.

Run 4 figures
-------------

Every check passed in run 4 but sdc: lock, design, bench (15 items), coverage, mutants, gatesim (24 items),
size, equiv, rtl, structure, crossings, placement, grid, routing, drc, lvs, power, ir, corners, parasitics,
slack (30 items), electrical, constrained, exceptions and clocks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 214 s
   PASS  ir           2 of 2 items passed, 1028 s
   FAIL  sdc          19 of 20 items passed, 1796 s
           fail read/shift: constraints/router_tile.shift.sdc:41: set_input_delay not allowed on output port 'cfg_table_rdata[4]'
   figures: bench_flits_per_cycle=12.876 bench_latency_cycles=9 synth_cells=34079 die_area_um2=14113
            core_area_um2=13858 cell_area_um2=8719.5 power_mw=16.914 setup_slack_ns=0.009727 hold_slack_ns=0.009277

======================  =========================  ==========================
figure                  run 4                      limit or goal
======================  =========================  ==========================
setup slack             +9.7 ps                    0 or more
hold slack              +9.3 ps                    0 or more
cells, synthesis        34,079                     76,000 at most
die                     118.8 um square,           square, 64% utilization
                        14,113 um2
core utilization        63.3% (``make checks``)    64%
power at the workload   16.9 mW
SLVT share              19.3% (``make checks``)    35% at most
workload throughput     12.88 flits a cycle        11 at D = 4
======================  =========================  ==========================

Run 5
-----

Run 5 read the layout of run 4 with the shift constraints of commit 3bdaf35, from 15:01 to 15:36 on this
machine (35 minutes on 15 cores), and signed the tile off. Its figures equal those of run 4.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  coverage     3 of 3 items passed      lines 100 %, branches 98.96 % (191 of 193)
   PASS  mutants      2 of 2 items passed      all 28 of 30, control 20 of 20
   PASS  power        3 of 3 items passed      16.91 mW on test=workload, func, TT
   PASS  ir           2 of 2 items passed      VDD 0.492 %, VSS 0.493 % (at most 0.8)
   PASS  sdc          20 of 20 items passed, 2093 s
   SIGNOFF PASS router_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

The two branches that no run reaches are in the output unit (lines 263 and 354). The tile's own drop is 3.45
mV on each rail at the workload's power, with ideal supplies at its M6 pins; the top's drop at each instance
comes on top of it (Router top sign-off record).

Run 6
-----

The tile's GDS was streamed again at 18:25 while three top builds in scratch work trees rebuilt the tile in
the shared build folder. Its DEF and netlist came out byte-identical to those of run 5, but the GDS held new
time stamps, so its hash changed, and the top's sign-off run 3 found no tile run that had judged it (levels).
The GDS is now streamed without time stamps (commit of flow/lib/gds.py), which gives the same bytes on every
rebuild, and run 6 (``signoff run signoff/router_tile.toml --record``, 22:00 to 22:42) judged it.

.. code-block:: text

   PASS  slack        30 of 30 items passed        setup +9.7 ps, hold +9.3 ps
   PASS  coverage     3 of 3 items passed          lines 100 %, branches 98.96 %
   PASS  mutants      2 of 2 items passed          all 28 of 30, control 20 of 20
   PASS  power        3 of 3 items passed          16.91 mW
   PASS  ir           2 of 2 items passed          0.493 %
   SIGNOFF PASS router_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

Its figures equal those of run 5.

Run 7
-----

The build machine was replaced, so the build folder started empty and the tile was rebuilt with ``make
tile-final tile-gds THREADS=8`` from commit cd720ff. Its GDS (SHA-256 7115de67...) is the one that the top's
sign-off reads. Run 7 (``signoff run signoff/router_tile.toml --record -j 8``, 00:59 to 01:36 on 2026-12-24)
judged it.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1259 s
   figures: ... synth_cells=34079 die_area_um2=14113 cell_area_um2=8719.5 power_mw=16.914
   setup_slack_ns=0.009727 hold_slack_ns=0.009277 timed_endpoints=64710
   SIGNOFF PASS router_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

Its figures equal those of runs 5 and 6.

Run 8 (on a reverted change)
----------------------------

Run 8 (``signoff run signoff/router_tile.toml --record -j 8``, 04:18 to 05:06 on 2026-12-24) read the tile
built with its link inputs at a minimum input delay of 15 ps (commit fa27d6a, reverted since), which took the
hold buffers off its link inputs.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer5160/A 0.3234 ns (at most 0.32)
   FAIL  sdc          19 of 20 items passed
         fail input_delay/func: link0_in_flit[0] ... and 151 more: [0.015, 0.45] ns against the mean clock
         arrival at SS (min at most 0, max at least 0.45)
   PASS  slack        30 of 30 items passed        setup +9.4 ps, hold +3.1 ps
   SIGNOFF FAIL router_tile (not signed off): 24 passed; failed: electrical, sdc

Diagnosis: the sdc item holds the constraints to the tile configuration's link budget, whose minimum is 0;
a minimum of 15 ps there needs the configuration's link entry changed with it. The slew item is an INVx2
repeater (``rebuffer447``) driving 19 inverters in the ``scan_en`` buffer tree (scan_en, rebuffer1,
rebuffer301, rebuffer303, rebuffer446, rebuffer447). The tile's ECO repairs slew with ``scan_en`` held at 0,
so the flow times that tree as a constant (52 ps of slew at ``rebuffer5160/A`` in a scratch session on the
same layout) and a 5% slew margin repaired nothing; sign-off times it in both modes. Next fix: the
configuration's link entry with the constraints, and slew repair in the tile's ECO with ``scan_en`` free,
then tile and top sign-off again. The figures it wrote to runs/signoff.csv were taken back; those of run 7 stand.

Run 9
-----

Run 9 (``signoff run signoff/router_tile.toml --record -j 8``, 06:24 to 07:03 on 2026-12-24) read the tile
that ``make tile-final tile-gds THREADS=8`` built from commit 88ba080 (GDS SHA-256 10b3e588...). Against run
8, the link entries of the tile's configuration give the link inputs a minimum of 15 ps in func and shift, as
the constraints of both modes now do, and the global-route and ECO stages repair slew, load and fanout with
``scan_en`` free as well, the ECO at a 10% margin. The flow's own reading of the ``scan_en`` tree with
``scan_en`` free fell from 302 ps (worst at ``rebuffer225/A``, without the margin) to 244 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst ...g_entry[1].u_clock_gate.u_icg/SE 0.2383 ns (at most 0.32)
   PASS  slack        30 of 30 items passed        setup +12.3 ps, hold +9.6 ps (FF, a scan link)
   PASS  sdc          20 of 20 items passed, 2314 s
   PASS  mutants      2 of 2 items passed          28 of 30 caught (2 others proved equivalent), control 20 of 20
   PASS  ir           2 of 2 items passed          VDD 0.472 %, VSS 0.496 % (at most 0.8)
   PASS  goals        1 of 1 items passed          die_area_um2 14113 (at most 14114)
   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================  ==============  ==============
figure                  run 7           run 9
======================  ==============  ==============
setup slack (SS)        +9.7 ps         +12.3 ps
hold slack              +9.3 ps         +9.6 ps
worst slew              under 0.32 ns   0.238 ns
                                        (``scan_en`` tree)
cell area               8,719.5 um2     8,701.8 um2
power at the workload   16.91 mW        16.90 mW
======================  ==============  ==============

Without hold buffers on the link inputs the tile's worst setup moved to a row input (``row_in6_flit[9]``),
and its worst hold is a scan link inside the output unit at FF. The tile's final report of the flow read
+9.23 ps setup at SS and +9.80 ps hold at FF.

Run 10
------

Run 10 is the tile's sign-off in ``make signoff`` from a fresh clone of commit 021d1ae (08:00 to 08:34 on
2026-12-24; Sign-off from a fresh clone). The tile built there is byte-identical to that of run 9, and run 10
passed with run 9's figures: setup +12.3 ps, hold +9.6 ps, 16.90 mW, IR 0.496 %, SIGNOFF PASS with 27 checks.

Surviving mutants
-----------------

The tile's mutants are drawn in ``u_tile0`` (global0 and global1) and judged by the top's bench. The check ran
twice as ``signoff run signoff/router_tile.toml --only mutants -j 4 --out build/mut_tile`` on 2026-12-24: on
commit 88ba080 (06:44 to 06:48) and on the testbench of commit ab3969b (07:17 to 07:21).

======  ====  ==================================  ==================================================  ==========
mutant  draw  place                               change                                              answer
======  ====  ==================================  ==================================================  ==========
12      all   rtl/lfsr.sv:19, ``u_input0``        bit 4 of the generator's seed inverted              open
                                                  (0x0F11 for 0x0F01)
14      all   rtl/input_unit.sv:57, ``u_input1``  the port-up register loses its reset and loads      equivalent
                                                  ``port_enable && link_up`` during reset too
======  ====  ==================================  ==================================================  ==========

======================  ================  ==============  ==========
run                     over all modules  control logic   survivors
======================  ================  ==============  ==========
06:44, commit 88ba080   28 of 30          20 of 20        12 and 14
07:17, commit ab3969b   28 of 30          20 of 20        12 and 14
======================  ================  ==============  ==========

Two mutants were proved equivalent by the check itself and one was set aside by its rule, in both runs.

Mutant 14 differs from the RTL only in a cycle in which the tile's reset is asserted and ``port_enable`` is
high, and in the top that cycle never comes. The tile's reset is the synchronized core reset after two flops
(the top's tile reset register and the tile's own), and ``port_enable`` is the register file's register of the
route enable bit, which the same synchronized reset clears. When the tile's reset is low, the synchronized
reset was low two cycles before, so the route enable bit was cleared a cycle later and ``port_enable`` is low. The mutant's
port-up register then loads 0 as the RTL's does. ``make mutant-proofs`` (commit ba26d42, 08:11) proves this with
the top's reset synchronizer and register file from a start of zeros (PASS), and the same check fails at step 6
when the tile's reset is taken straight from the synchronizer. At the tile's own pins the mutant shows, with
``port_enable`` high during the tile's reset, but the tile is tested only inside the top.

Mutant 12 changes the seed of global0's generator, as mutant 21 of the top does for local0. The specification
leaves the generator's sequence free, so no test written from it can catch the change (Top sign-off runs,
section Surviving mutants). It stays open.

``signoff run signoff/router_tile.toml --only lock,design,bench -j 4 --out build/func_tile`` (07:26 to 07:27)
passed on commit ab3969b: bench 15 of 15, through all eight tile instances.

Release 1.1: the ECO tile
-------------------------

``make eco-signoff THREADS=8`` in a fresh clone of commit 0671274, with an empty build folder, rebuilt the 1.0
tile (its DEF and GDS equal those of run 10 byte for byte), applied the functional ECO (Release 1.1 functional ECO) and
ran ``signoff run signoff/router_tile_eco.toml --record`` whole (20:14 to 20:52 on 2026-12-24). The
configuration includes the same locked limits and port budgets as 1.0, with a ``[frozen]`` table that starts
from the 1.0 tile's DEF and the ECO's size as goals.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 44 changes
   PASS  bench        15 of 15 items passed
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): .../eco/src/rtl/input_unit.sv:57: ... stuck at 1 in 'if (!rst_n) begin'
   PASS  goals        ...
   figures: ... bench_flits_per_cycle=12.322 ... power_mw=17.097 ... setup_slack_ns=0.011297 hold_slack_ns=0.009584
   SIGNOFF PASS router_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
figure                 run 10 (1.0)    1.1 ECO
=====================  ==============  ==============
setup                  +12.3 ps        +11.3 ps
hold                   +9.6 ps         +9.6 ps
cells added / removed  n/a             109 / 44, none moved or resized
nets routed again      n/a             252
power, TT workload     16.9 mW         17.1 mW
static IR drop         0.50%           0.48%
mutants                28 of 30        29 of 30 (control 20 of 20)
branch coverage        98.96%          99.00%
throughput (workload)  12.88           12.32 flits a cycle
=====================  ==============  ==============

The seed mutant (12 in 1.0) is caught now that the specification fixes the sequence; survivor 14 is the 1.0
mutant of the port-up register, proved equivalent as above. The workload's throughput changes with the draws,
since its Valiant packets now go to other intermediate groups, and stays above the limit of 11.
