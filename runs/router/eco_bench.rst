Release 1.1 testbench: predicted draws
======================================

Release 1.1 adds the router's identity into every step of each input unit's generator and restarts the
generators from their seeds when the identity changes (Router interface, section Intermediate group draw).
The testbench change is ``eco/tb_draw_identity.patch``, which ``make eco-src`` applies to the copy of
``tb/`` after the RTL patch. The frozen ``tb/`` is unchanged, so ``make bench`` still runs the 1.0 bench.

What the model predicts
-----------------------

The reference model keeps one generator per port and steps it every core cycle, with the feedback word, the
seeds and the identity word of the specification. After a core reset the generators hold their seeds in the
fourth cycle after the clock edge that first samples ``rst_n`` high, and step from there with identity 0.
A write to IDENTITY that changes its value opens a new epoch: in its first cycle every generator holds its
seed, and from then on it steps with the new identity word. A write of the value already held opens nothing.

The cycle in which a write takes effect is not fixed against the ring's accept, so the model keeps every cycle
from the start of the ring access to 150 cycles after the ring reply as a hypothesis. The specification gives
no bound on that cycle, so the bound is the one that the bench already took for table and route mode writes.
Each delivered head that
could divert (phase 0, no global hop, at most one local hop, and a route mode that diverts) is routed under
every hypothesis that may hold in the cycle after it entered, with that hypothesis's identity and draw:

- in route mode 2 the head takes the Valiant route exactly when the draw is legal, with ``inter_group`` equal
  to the draw;
- in route mode 0 a Valiant head must have taken the predicted draw, and it must have been legal;
- a head routed in a restart cycle keeps the minimal route.

A hypothesis that a head contradicts is dropped. The run fails when no hypothesis explains a head, and at its
end when a write still has more than one cycle left after heads were drawn in route mode 2. Heads in route
mode 0 that keep the minimal route say nothing about the draw, because the congestion also decides them, so
they do not count here. A few diversions in route mode 0 did not always pin the write to one cycle (run
``core_reset`` kept 7 of 222 cycles after one Valiant head).

The draws run
-------------

``+test=draws`` plans 29 table entries, writes identity 0 again (which must restart nothing), and sends phase
0 heads without hops from every input in route mode 2 for 300 cycles on the sequence from reset. It then
writes a second identity in traffic, the same value again after 300 cycles, and after another 300 cycles the
identity with every group and router bit inverted. Before each change the next own group gets a table entry,
so that heads for it route under either identity. The run checks every Valiant head's ``inter_group``
against the model, and fails unless every input port had at least 10 Valiant heads checked.

.. code-block:: text

   draws: IDENTITY write of group 4 router 4 in cycle 3357 took effect in cycle 3439, of 3357 to 3602 allowed (695 heads in route mode 2 after it)
   draws: IDENTITY write of group 59 router 3 in cycle 4114 took effect in cycle 4196, of 4114 to 4359 allowed (320 heads in route mode 2 after it)
   [3247.5 ns, cycle 4804] Valiant heads by input port: 29 44 32 34 32 39 37 34 41 43 35 37 38 31 49 35
   [3247.5 ns, cycle 4804] 1287 heads drawn, 590 of them Valiant, 13 in a restart cycle
   BENCH PASS

Both writes took effect 13 cycles before the testbench saw the ring reply. ``make eco-bench`` now runs the
draws run with the other twelve (``SIM_RUNS`` is extended in ``scripts/eco.mk``).

On the 1.0 RTL
--------------

The draws run was built with the frozen ``rtl/`` and the patched bench. It passes while the identity is 0,
which shows that the reset sequence of the model is that of release 1.0, and fails from the first heads routed
after the identity change, because release 1.0 neither restarts nor adds the identity:

.. code-block:: text

   [2269.3 ns, cycle 3357] IDENTITY write in traffic: group 4, router 4
   ERROR local3: packet 812 from terminal3 routed in cycle 3459 took intermediate group 19, which no draw of the model gives (draw 10 for a restart in cycle 3427)
   ERROR local5: packet 804 from local0 routed in cycle 3452 kept the minimal route, which no draw of the model gives (draw 56 for a restart in cycle 3442)
   ERROR global4: packet 794 from terminal3 routed in cycle 3442 took intermediate group 62, which no draw of the model gives (draw 17 for a restart in cycle 3442)
   BENCH FAIL: more than 40 errors

The model's reset rule was also seen to fail once on a bad input: with the restart taken one cycle late
(5 cycles after the edge instead of 4), the draws run fails at its first heads on the patched RTL.

Mutants
-------

The mutants check ran on the ECO configurations in this clone, each as ``signoff run CONFIG --only
bench,mutants -j 4`` after ``make eco-src``. Both configurations ran their function checks: the top's
missing tile layout files did not stop them. Hung mutants count as caught (three at the top).

==========================================  ================  ==============  ======================
run                                         over all modules  control logic   survivors
==========================================  ================  ==============  ======================
tile, 1.0 bench (Tile sign-off runs)        28 of 30          20 of 20        12 (seed), 14
tile, commit e5f673d                        29 of 30          20 of 20        14
tile, commit 509dc47                        29 of 30          20 of 20        14
top, 1.0 bench (Top sign-off runs)          28 of 30          19 of 20        16, 21 (seed), 94
top, commit 509dc47                         29 of 30          19 of 20        16, 94
==========================================  ================  ==============  ======================

The ECO changes the text of four RTL files, so the draw is not exactly that of release 1.0. At the tile two
more mutants were proved equivalent by the check and one was set aside by its rule, and at the
top two control mutants were proved equivalent. The generator mutants that survived in release 1.0 are now
caught, because the model predicts the sequence:

.. code-block:: text

   13,all,caught,test=link_up,"rtl/lfsr.sv:21: u_input0.u_lfsr.next_value[4] inverted in 'value <= seed;' ..."
   21,all,caught,test=ring_reset,"rtl/lfsr.sv:21: bit 10 of the value after 'value <= seed;' inverted, in the logic of u_tile4.u_input0.u_lfsr.value ..."

The three survivors are those of release 1.0, in modules that the ECO does not change, and no test can catch
them. Tile mutant 14 (the port-up register of ``u_input1`` loses its reset) differs only while the tile's
reset is asserted with ``port_enable`` high, which the top never does. Top mutants 16 and 94 touch only the VC 2
lanes of a global output unit, which a global port never uses. ``make mutant-proofs`` still passes on these
modules (both properties proved, and both fail as expected without their conditions). The reasons are given
in Tile sign-off runs and Top sign-off runs, sections Surviving mutants.

Runs
----

=====================================  ======================  ==================================
run                                    tree                    result
=====================================  ======================  ==================================
``make eco-bench``                     patched RTL and bench   13 of 13 pass, 67 s
``make bench``                         frozen 1.0              12 of 12 pass, 59 s
draws on the frozen RTL                frozen RTL, new bench   fails, 41 errors
every run, seeds 2 to 4                patched RTL and bench   39 of 39 pass
=====================================  ======================  ==================================

Not run: gate-level simulation, coverage and the layout checks of the ECO configurations.
``signoff run signoff/router_tile_eco.toml --only design`` fails, because the ECO design files list 13 bench
runs and the sign-off command takes at most 12::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/runs: 13 runs (at most 12)

The bench and mutants checks do not depend on it and ran.
