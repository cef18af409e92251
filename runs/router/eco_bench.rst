Release 1.1 testbench: predicted draws
======================================

Release 1.1 gives each router number its own feedback word, adds the own group into every step of each input
unit's generator, never reloads the generator, and flips bit 15 when a step would leave it on its fixed point
(Router interface, section Intermediate group draw). The testbench change is ``eco/tb_draw_identity.patch``,
which ``make eco-src`` applies to the copy of ``tb/`` after the RTL patch. The frozen ``tb/`` is unchanged, so
``make bench`` still runs the 1.0 bench.

What the model predicts
-----------------------

The reference model keeps one generator per port and steps it every core cycle with the feedback word and group
word of the identity in effect in that cycle. After a core reset the generators hold their seeds in the fourth
cycle after the clock edge that first samples ``rst_n`` high, and step with identity 0. A write to IDENTITY that
changes the value does not reload anything: from its change cycle on, the steps use the new identity, starting
from the value that each generator holds. A write of the value already held changes nothing.

The specification places the change cycle at the tile pins ``cfg_own_group`` and ``cfg_own_router``. A first
version of the model (commit c28f5e8) read them and was exact, but sign-off's design check refuses a testbench that reaches
inside the design, so the ECO configurations failed::

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 16 places where the bench reaches inside the design: .../router_tb.sv:1075 dut.u_tile0, ...

The model therefore finds the change cycle from the router's ports. Each cycle from the start of the ring
access to 150 cycles after its reply (the bound that the testbench already takes for table and CONTROL writes)
opens a track, a copy of every generator that changes identity in that cycle. The state after a change depends
on its cycle, so the tracks do not merge again. Every delivered head that could divert (phase 0, no global hop,
at most one local hop, a route mode that diverts) is judged on the sequence without the change and on each track
that had changed by its routing cycle:

- in route mode 2 the head takes the Valiant route exactly when the draw is legal, with ``inter_group`` equal
  to the draw;
- in route mode 0 a Valiant head must have taken the draw, and the draw must have been legal.

A track that a head contradicts is dropped. A head that fits no track and not the old sequence is an error.
When one track is left and no later cycle can open another, the model places the write in that cycle and goes
on from that track. A second write while one is still open ends the checks until the next core reset, and the
heads after it count as unchecked. A core reset clears the identity, and drops a write that the ring had
answered before it.

Heads in route mode 0 that keep the minimal route say nothing about the draw, because the congestion also
decides them. In ``make eco-bench`` only the par and workload runs place their writes. The other ten leave the
configuration write open with all its tracks, so their heads are judged against every track, which catches
little. The draw checks that count are those of the par run.

The par run
-----------

Sign-off takes at most 12 bench runs, so the draw checks are in ``+test=par``. After its 1.0 part (adaptive
routing around a starved and a filled port, then route mode 2 in traffic) the run sends phase 0 heads without
hops from every input in route mode 2 and changes the identity in traffic:

1. a second identity, after table entries for the new and the old own group, so that heads for either route
   under both identities;
2. the same value again, which must change nothing;
3. the identity with every group and router bit inverted, written from a ring edge after 12 idle ring cycles,
   so that the delay from that edge to the change cycle is measured;
4. writes aimed at chosen generator values. Ring edges 6 ring cycles apart lie 1/169 of a core cycle apart in
   phase, so a write from such an edge takes effect the measured number of cycles after it. The run predicts
   each generator at the next such edges, picks the first edge at which some port holds a wanted value of
   another identity, and writes that identity, with injection stopped while it waits. The first wanted value
   is a fixed point, which the generator must leave by the flip. The next are, for each bit ``i``, the value
   that the step changes in bit ``i`` alone, on which the flip's compare differs from the fixed point in that
   bit only. A write that lands one cycle off is measured again and the value is aimed at anew.

The run fails unless every write is placed in one cycle, no head is unchecked, each input had at least 10
Valiant heads checked, a generator flipped off a fixed point and all 16 one-bit values were reached. Lines from
``make eco-bench`` (seed 1, commit 1811615):

.. code-block:: text

   draws: IDENTITY write of group 23 router 1 in cycle 114 took effect in cycle 173
   draws: IDENTITY write of group 2 router 7 in cycle 4966 took effect in cycle 5048
   draws: IDENTITY write of group 61 router 0 in cycle 5588 took effect in cycle 5605
   [5649.3 ns, cycle 8357] global2 holds 0xeaff in cycle 8374, which group 13 router 2 steps by 0x0000
   draws: IDENTITY write of group 13 router 2 in cycle 8357 took effect in cycle 8374
   [5793.3 ns, cycle 8570] global2 holds 0x3200 in cycle 8587, which group 21 router 0 steps by 0x0100
   draws: IDENTITY write of group 21 router 0 in cycle 8570 took effect in cycle 8587
   ...
   [13066.4 ns, cycle 19329] 1 generators flipped off a fixed point, and one landed on a value of each one-bit step word
   [13269.9 ns, cycle 19630] 10274 heads drawn, 3014 of them Valiant, 5956 decided by a written identity, 0 unchecked
   [13269.9 ns, cycle 19630] 20 IDENTITY writes that change the value, 20 placed in one cycle, 1 fixed-point flips
   BENCH PASS

All 17 aimed writes of seed 1 landed at the first try. Seeds 2 and 3 needed 3 and 4 second tries and ended at
cycles 27,528 and 27,742. Only 160 different values are fixed points of the 512 identities, so a wanted value
takes some hundreds of cycles to come up at a usable edge. The par run now takes 18.5 s in ``make eco-bench``
(19,630 cycles), against 4.2 s in release 1.0, and the twelve runs take 75 s.

On the 1.0 RTL
--------------

The par run was built with the frozen ``rtl/`` and the patched bench (``make bench-par`` with the ECO bench
files). The frozen RTL is the bad input that the model must reject. It fails at the first Valiant heads after
IDENTITY is written at the start of the run, because release 1.0 ignores the identity in the draw:

.. code-block:: text

   [77.3 ns, cycle 114] configure: group 23, router 1, route mode 0, 30 table entries
   [2366.0 ns, cycle 3500] adaptive mode with global2 starved of credits
   ERROR terminal0: packet 22 from local3 routed in cycle 3562 took intermediate group 4, which neither the sequence of group 0 router 0 (draw 4) nor 6 tracks of the write of group 23 router 1 give
   ERROR terminal0: packet 23 from terminal0 routed in cycle 3574 took intermediate group 15, which neither the sequence of group 0 router 0 (draw 15) nor 6 tracks of the write of group 23 router 1 give
   BENCH FAIL: more than 40 errors

The draws equal those of identity 0, which is the sequence of release 1.0, but the write must have taken
effect by then. With the exact model (tile pins), taking the identity one cycle late also failed the run on the
patched RTL at its first Valiant heads, so the model's timing is the specification's. A copy of the patched RTL
with bit 3 of the flip's compare stuck at 1 (tile mutant 1, below) fails the par run in cycle 8360.

Mutants
-------

The mutants check ran on the ECO configurations in this clone, as ``signoff run CONFIG --only bench,mutants
-j 4`` after ``make eco-src``, with ``--out build/mut_tile3`` and ``--out build/mut_top3``. Hung mutants count
as caught.

=====================================================  ================  ==============  ====================
run                                                    over all modules  control logic   survivors
=====================================================  ================  ==============  ====================
tile, commit 48f2cb9 (fixed point only)                28 of 30          20 of 20        1, 14
tile, commit 1811615                                   29 of 30          20 of 20        14
top, commit 1811615                                    29 of 30          19 of 20        17, 94              
=====================================================  ================  ==============  ====================

Tile mutant 1 is in the changed generator and survived the first run::

   1,all,survived,,.../eco/src/rtl/lfsr.sv:27: u_input1.u_lfsr.same[3] stuck at 1

With bit 3 of the compare stuck at 1, the generator also flips on the one value that the step changes in bit 3
alone. The aimed fixed point does not reach that value, so the par run now also aims a write at the one-bit
value of each of the 16 bits, and the mutant is caught (``1,all,caught,test=par``). At the tile two mutants
were proved equivalent (10 and 30) and one was set aside by its rule (12, a clock gate's test pin).

The remaining survivors are those of release 1.0, in modules or lines that the ECO does not change. They are
argued equivalent, and partly proved (``make mutant-proofs`` ran on the 1.0 RTL and was not run again for 1.1). Tile mutant 14 (the port-up register of ``u_input1`` loses its reset) differs only while the
tile's reset is asserted with ``port_enable`` high, which the top never does. Top mutant 17 (numbered 16 in
release 1.0, the read select of lane 6 in ``u_tile3.u_output0``) and top mutant 94 touch only the VC 2 lanes
of a global output unit, which a global port never uses. The reasons are given in Tile sign-off
runs and Top sign-off runs, sections Surviving mutants.

Seed mutants
~~~~~~~~~~~~

The mutant draw of 1.1 holds neither seed mutant of release 1.0, so ``make eco-seed-mutants`` applies both by
hand to a copy of the patched RTL (``tests/cases/seed_mutant_tile12.patch`` and
``tests/cases/seed_mutant_top21.patch``) and runs all twelve bench runs on each. Tile mutant 12 inverts bit 4
of the seed of port 0 (``u_tile0.u_input0``), top mutant 21 bit 10 of the seed of port 8
(``u_tile4.u_input0``). The par run catches both at its first checked heads from that port, and the other
eleven runs pass (commit d275732, 2 minutes 25 seconds):

.. code-block:: text

   eco-seed-mutants: seed_mutant_tile12 caught by 1 runs: par
   eco-seed-mutants: seed_mutant_top21 caught by 1 runs: par

   ERROR global3: packet 116 from global0 routed in cycle 4640 kept the minimal route, which the model does not give (draw 10, generator 0xe4ca, group 23 router 1)
   ERROR global4: packet 114 from local0 routed in cycle 4598 took intermediate group 9, which the model does not give (draw 6, generator 0xa6c6, group 23 router 1)

A patch that changes no function (``tests/cases/mutant_no_change.patch``, ``4'b0001`` written as ``4'h1``)
makes the target fail with ``FAIL, mutant_no_change survived every run``.

The bench check of the tile configuration notes that the runs took 43 s in all (48 s in the function sign-off
run), above the 40 s that keeps gate simulation and mutants fast, because of the longer par run.

Runs
----

==============================================  ======================  ===============================
run                                             tree                    result
==============================================  ======================  ===============================
``make eco-bench``                              patched RTL and bench   12 of 12 pass, 75 s
``make bench``                                  frozen 1.0              12 of 12 pass, 55 s
par on the frozen RTL                           frozen RTL, new bench   fails, 41 errors
par, seeds 2 and 3                              patched RTL and bench   2 of 2 pass
tile ECO sign-off, lock, design and bench       patched RTL and bench   3 pass (SIGNOFF PARTIAL)
``make eco-seed-mutants``                       patched RTL, mutated    both seed mutants caught by par
==============================================  ======================  ===============================

The sign-off line is ``signoff run signoff/router_tile_eco.toml --only lock,design,bench -j 4 --out
build/func_tile_eco``, run after ``make eco-src``.

Gate-level simulation, coverage and mutants of the ECO configurations ran later, in the whole sign-off runs of
``make eco-signoff`` (Tile sign-off runs and Top sign-off runs, sections Release 1.1). Not run: the other eleven
bench runs with seeds other than 1.

Earlier form of the rule
------------------------

Before the two design reviews the rule restarted every generator from its seed when the identity changed. That
form was modelled and checked by a separate ``+test=draws`` run (commits e5f673d and 509dc47), which passed on
its RTL and failed on the 1.0 RTL. The reviews removed the restart, and this record replaces that one, with the
draws checks folded into the par run.
