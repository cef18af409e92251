Derivative at D = 4: link port and output VC repairs
====================================================

Five faults were found in the function that release 1.1 and the derivative share: a credit and a flit that the
link pins still show in the first cycle in which ``link_up`` is low, credits of a partner session that ended
before this end's ``link_up`` rose, output VCs that a shared arbiter pointer handed out unevenly, a ring stop
assertion that only held with ``clk`` fast against ``ring_clk``, and the derivative's credit check eased to a cover
on every port. The repair is one patch of the derivative's RTL, ``d4/rtl_link_ports.patch``, with one patch of its
bench, ``d4/tb_repairs.patch``, and both levels were laid out again from synthesis.

Faults and repairs
------------------

=====================================  ==============================================================================
fault                                  repair
=====================================  ==============================================================================
A credit and a flit leave in the       The pins stay registered: a path from ``link_up`` to them would need 340 ps in
first cycle in which ``link_up`` is    and 340 ps out of the 676 ps cycle on local and global ports. The output drops
low, and the partner counts the        a credit that arrives while ``link_up`` is low, counts a flit in OUTPUT_COUNT
credit after its own clear.            one cycle later and only if ``link_up`` held, and counts a lost tail in
                                       DISCARD_COUNT. The link layer drops what a router drives in the first low
                                       cycle (Router interface, section Link signals).
Credits of a partner session that      The output's credit count is zero while ``link_up`` is low. The link layer
ended before this end's ``link_up``    raises ``link_up`` no later than the partner's first credit, so no credit of a
rose stay counted.                     live session arrives while it is low.
Output VCs are not given round         Each column output and output VC keeps a registered turn among the row inputs
robin, and inputs starve.              whose heads wait for it. The output unit passes each downstream VC between its
                                       two source rows.
``handshake_in_time`` fails at a       The assertion is replaced by checks that hold at any clock ratio: one access at
slow ``clk``.                          a time, the request held until its acknowledge, the release held until the
                                       acknowledge falls.
A credit beyond D is only a cover.     An assertion again, except on the ports that ``ROUTER_DEEPER_FAR_ENDS`` names.
=====================================  ==============================================================================

The discard count also became exact. A tail lost at the pins, a stopped tail and a discarded tail can meet in one
cycle, and release 1.1 ORed them into one pulse. The output now registers the three events and keeps the pulses
that do not fit for the next cycles.

Bench
-----

``d4/tb_repairs.patch`` adds four runs to the derivative's bench and one that must fail. The bench's link model now
keeps the link layer's rules in every run: it carries a flit or a credit only from a cycle in which the sending
end's ``link_up`` is high, holds credits until the receiving end's ``link_up`` is high, loses what it holds when
the link is lost, and expects OUTPUT_COUNT only for flits driven while the port is up. ``link_drop`` no longer
sends flits to a partner that is down, which the link layer would not deliver. Two runs break the rules on purpose
where they test what the router does with such a credit.

==================  ==========================================================================================
run                 what it checks
==================  ==========================================================================================
``link_fall``       An output sending in every cycle while its ``link_up`` falls: the flit of the first low
                    cycle counts neither as sent nor as delivered, and a packet that ends with it is discarded
                    once. A credit from the partner in the cycle in which ``link_up`` falls is dropped, so that
                    after the link returns no far lane receives more than D flits. The input returns exactly D
                    credits a VC after the link returns.
``link_session``    A partner session that starts and ends while this end's ``link_up`` stays low, then a new
                    session with D + 1 one-flit packets waiting for each output VC and a partner that drains
                    nothing: each far lane receives exactly D flits.
``fairness``        Every input of one row sending to one local output (terminals on output VC 0, the row's
                    global inputs on VCs 2 and 3), and all 16 inputs sending to one local output: each input's
                    share of its output VC against round robin's, at least 0.6 of it, and the longest wait of a
                    head against the bound that round robin gives at both stages. From commit 14f421f on,
                    also the follow, turn and VC-turn cases (section Surviving mutants answered again).
``slow_clock``      Register accesses with ``clk`` at 9 ns and at 2 ns against ``ring_clk`` at 8 ns, each word
                    retried while the stop answers busy: every access lands once with the right read data.
``credit_beyond``   A partner of the same depth that returns one credit beyond D, which must stop the run on
                    ``no_credit_beyond_depth`` (``make credit-beyond-selftest``, outside the bench's list).
==================  ==========================================================================================

Each new run fails on the derivative's sources from before the repair and passes after it, at D = 2, 3, 4 and 5
(the bench built as in ``tools/sim.mk`` with ``ROUTER_BUFFER_DEPTH`` set, seed 1):

==================  ==========================================================================================
run                 before the repair (D = 2, 3, 4, 5)
==================  ==========================================================================================
``link_fall``       ``ERROR cycle 1697 / 1806 / 1926 / 2038: local6: flit on vc 2 without a credit``; at D = 4
                    five flits reached a far lane of four, the output's OUTPUT_COUNT was 6 high and
                    DISCARD_COUNT short by the packets whose tails were driven in the first low cycle
``link_session``    ``ERROR cycle 790 / 796 / 804 / 812: local2: flit on vc 2 without a credit`` (D + 1 flits on
                    every VC)
``fairness``        D = 2: ``terminal1: a head waited 128 cycles for vc 0 of local2, more than 112``; D = 3 to 5:
                    ``global0: 0.0% of the flits on vc 2 of local5, below 0.6 of the round-robin share of
                    12.5%``
``slow_clock``      ``ring_stop.sv:158: Assertion failed in router_tb.dut.u_ring_stop.handshake_in_time``
``credit_beyond``   the run passed, so the self-test failed: ``local4: a credit beyond D from a partner of the
                    same depth did not stop the run``
==================  ==========================================================================================

After the repair the four runs pass at every depth, ``credit_beyond`` stops on
``u_tile6.u_output0.g_credit[0].no_credit_beyond_depth`` at every depth, and the twelve runs of release 1.1's
bench, with the new link model, pass at D = 2 to 5. Within the 1,000-cycle window, the ``fairness`` run's first
case (the four terminals against the row's global inputs) fails before the repair only at D = 2, and its second
case (all 16 inputs) fails at every depth. The shares after the repair are 0.80 to 0.90 of round robin's and the
longest head wait at most 0.41 of the bound. The issue's 8,000-cycle case does not fit the bench's 40 s limit.

Sign-off's design check allows twelve bench runs, and the derivative's configurations first failed it with
sixteen (``fail bench/runs: 16 runs (at most 12)``). Sign-off now runs ``workload``, ``latency``,
``core_reset``, ``ring_reset``, ``reset_min``, ``ring_handshake``, ``link_drop``, ``tables``, ``par``,
``link_fall``, ``link_session`` and ``fairness``, so its coverage and mutants reach the repaired credit counts and
turns. ``ring``, ``contention``, ``link_up`` and ``slow_clock`` run in ``make d4-bench`` (all sixteen, a step of
``make signoff-d4``) and in CI's depth range at D = 2, 3 and 5, not under sign-off.

Sign-off's first mutant runs with that bench caught 25 of 30 drawn mutants at the top and 24 of 30 in the tile,
below the bar of 26. Their survivors were answered with tests written from the specification, not by changing
the design:

==========================================================  ==================================================
survivor                                                    test now
==========================================================  ==================================================
top 24: a credit counted in every cycle at terminal3's       ``link_session`` ends by holding every terminal and
output; top 26: one lane of local2's output that never       local output against a partner that drains
sends                                                       nothing: each far lane must hold exactly D flits,
                                                            and every packet must arrive after the drain
top 11: a head take on output VC 2 in tile 0's subswitch     ``fairness`` cases at tile 0's four column outputs,
not seen; tile 31: a row input never seen waiting (terminal1 where every row-0 input competes on each output VC
for global0's VC 0)                                         the specification allows there
tile 0: a table entry reset to valid                        ``reset_min`` reads table entries after a core
                                                            reset of the minimum length and expects 0
==========================================================  ==================================================

The tile's two and the top's three targets were checked on emulations in the RTL with assertions off: terminal1
got 0.0% of global0's VC 0 in ``fairness``, and TABLE[3] of unit 0 read 0x10 in ``reset_min``. The top's three
were not emulated alone; sign-off's mutant check below judges them. Tile 30 (terminal0 counted waiting while it
holds) still survives: it costs another input one packet only when a head first appears in the cycle after
terminal0's tail with no other input waiting, which a saturating run does not produce. Top 17
(lane 6 of global2's output, which carries output VC 2) is never written, because a global output uses VCs 0 and
1 only.

The release 1.1 bench's link model delivered start-up credits while the router's ``link_up`` was low. On the
repaired RTL its ``link_up`` run stalls (``router did not drain``), because the output drops those credits, which
is why the link model follows the new rules.

Surviving mutants answered again
--------------------------------

With the benches of commits 97ca53d and 03e1ada, the tile's drawn mutants 18 and 30 and control mutant 96, and
the top's drawn mutants 11, 13 and 17 and control mutants 91, 94 and 96 survived (section Whole run and
sign-off). Tile 15, top 17 and top 96 are the survivors of the derivative before the repair under new numbers
(the port state not reset, lane 6 of global2's output, VC 2 of global0's credit count), which ``make
mutant-proofs`` proves equivalent at the router's ports; it passed again on the repaired RTL (every proof proved,
every task that must fail failed). The others change the order or the cycle in which heads take an output VC,
which the bench's share bounds are too loose to see. Commit 14f421f adds three groups of cases to the ``fairness``
run, each written from Router interface, sections Ordering and arbitration and Latency:

=============  ======================================================================================================
cases          what they check
=============  ======================================================================================================
follow         A 2-flit packet and, right behind its tail, a one-flit packet of another row input for the same
               output VC, with no other head waiting: the second head keeps the no-load latency of 9 cycles ("With
               no other row input waiting, a head may take a free output VC at once").
turn           A 2-flit packet and one-flit (or 3-flit) packets of every other member of its group, which wait for
               its tail: the first of them in turn after the tail's row input leaves in the cycle after the tail,
               all leave in turn order, and none takes the output VC in the cycle after a take while others wait.
VC turns       Two row inputs share one column output on different output VCs, each sending on two lanes: each
               lane gets at least 0.6 of half of its input's flits.
=============  ======================================================================================================

The follow and turn cases run at all seven local outputs (the terminals on output VC 0, the global inputs of
row 0 on VC 2 and 3, four local inputs of row 1 on VC 1), at all five global outputs (terminals on VC 0, the
other global inputs of row 0 on VC 1, four local inputs of row 1 on VC 0), and at the four terminal outputs
(every other input of a row on one lane, with waiting packets of one flit and of three), with the holding
packet on each lane of each member at the local outputs. The VC-turn cases run every input into every tile column
except ``local6`` into column 3, where the only output with four VCs is its own (the run prints it). The 2-flit
packet and the head behind it need 3 column credits, so the follow and turn cases do not run at D = 2 (the run
prints that too). The run grows from about 7,000 to 19,000 cycles and passes at D = 2, 3, 4 and 5.

Each new check was seen to fail on a bad input. Built as sign-off builds its mutant bench (its mutant models of
the run of 97ca53d for the tile and 03e1ada for the top, with this bench), the ``fairness`` run alone gave:

=========================  ===========================================================================================
mutant                     ``fairness`` with the bench of 14f421f
=========================  ===========================================================================================
tile 18                    ``vc 0 of local0: first waiting head (from terminal2) left 2 cycles after the tail from
                           terminal1, not 1``
tile 30                    ``head from terminal1 right behind the tail from terminal0 on vc 0 of local0, no other head
                           waiting, took 10 cycles, not 9``
top 13                     ``local1: lane 1 to vc 1 of local0 got 0.0% of the input's 50 flits, below 0.6 of the
                           round-robin share of 50%``
top 91 (control)           ``heads waiting for vc 3 of terminal0 behind the tail from terminal2 left in the order
                           terminal3 global1 terminal1 global2 global3 global0, not terminal3 global2 global3 global0
                           global1 terminal1``
top 94 (control)           ``vc 2 of terminal1: head from global1 left in the cycle after the head from global0, with
                           5 more waiting``
tile 15, 23, 96; top 11,   pass, as with no mutant
17, 96
=========================  ===========================================================================================

RTL copies with the same faults in every tile (the VC arbiter of row input 1 never moving, one turn's pointer
moved in every cycle, one turn never blocked after a contended take, tails taken as head takes with assertions
off, terminal0 counted waiting while it holds) fail the run at D = 4 in the same way.

The survivors that remain, read from their place and the cases' reach, not proved:

- Tile 23 changes the turn of global0's output VC 2 in tile 0, which a global output never carries (Router
  interface, the output VC table in section Intermediate group draw; ``make mutant-proofs`` proves that no row
  buffer lane holds VC 2 or 3 for a global output).
- Top 11 drops VC 2 head takes of one row input at one column output of tile 0. An RTL copy that drops them for
  the row's global inputs at local0 and local1 fails the run, so the mutant's place is one where tile 0 never
  sees such a take: VC 2 at global0 or global1, or VC 2 from a terminal at a local output, which a terminal never
  injects (Router interface, section Flit format: a terminal that injects a packet sets the hop counts to 0).
- Tile 96 (control) holds one turn of tile 0 open. Every turn of tile 0 that a header keeping the specification's
  rules can reach is exercised with waiting one-flit heads, which the missing block would show, so its place is
  one of the others: VC 2 and 3 at global0 and global1, or VC 1 at local0 and local1 from row 0 (which needs a
  local hop without a global one, and no row 0 input has taken one).

Tile layout
-----------

The repaired tile synthesizes to 45,741 cells and 8,869 um2, 1,902 cells and 181 um2 more than before, nearly all
of it the subswitch's turns (16 targets, each with a registered turn of 8 row inputs and a 3-bit pointer, and the
logic that finds the waiting row inputs). Before the turns were registered and slimmed, a first version that
prepared both outcomes of the late grant added 373 um2 to the subswitch alone, measured by synthesizing it on its
own (837.8 um2 before, 1,210.8 um2 with both outcomes, 1,096.2 um2 as built).

With the derivative's 10% allowance the floorplan script rounded the side up to 136.08 um, past the
specification's outline; ``d4/tile.tcl`` now allows 9%, which keeps 133.92 um. The layouts of the development
build:

======================================  ==============  ==============  ==============
figure                                  before repair   first layout    as built
======================================  ==============  ==============  ==============
synthesized area                        8,688 um2       8,867 um2       8,869 um2
final cells, share of the core          11,226 um2,     11,404 um2,     11,383 um2,
                                        63.6%           64.6%           64.5%
final report, setup at SS               +4.3 ps         -33.8 ps        +7.0 ps
final report, hold at FF                +9.9 ps         +9.4 ps         +7.8 ps
sign-off slack (``--only slack``)       +4.34 ps        not run         see Sign-off
======================================  ==============  ==============  ==============

The first layout missed by 33.8 ps from ``port_enable`` and ``link1_link_up``, which arrive 450 ps into the cycle,
through the discard count's adder into ``discard_owed``. The output unit now registers the three discard events
before it sums them, and the next layout's final report read -2.0 ps, on ``row_in5_output[1]`` into a row lane's
``front_select``. Sign-off's slack check on that layout read -2.5 ps there:

.. code-block:: text

   fail setup/func/SS: -0.002514 ns (at least 0), row_in5_output[1] to
     g_row_buffer[5].u_row_buffer.g_lane[0].u_lane.front_select[6]$_DFFE_PP_/D; 3 of 40642 endpoints miss

The port stage had put back a BUFx4 on that port (``ports: buffer put back on row_in5_output[1]``), which took
46 ps to drive its five loads. The stage now puts back a BUFx6f on an input, and the final report reads +7.0 ps
at SS. The routed utilization, 64.5%, stays above the 64% target and is listed in ``signoff/pending``.

Top layout
----------

The top's RTL is unchanged, and its netlist differs from the earlier one only through the tile's new views. It
was laid out anew. The ECO, which had started at -77.6 ps on the tiles before the repair and ended at +2.87 ps
after five rounds, started at -64.1 ps and met its target after three:

.. code-block:: text

   eco: round 1 starts at setup -64.05 ps, hold 5.24 ps
   eco: round 2 starts at setup -47.35 ps, hold 8.08 ps
   eco: round 3 starts at setup -1.09 ps, hold 8.08 ps
   eco: round 4 starts at setup 6.85 ps, hold 8.08 ps
   eco: timing met, no round 4

The port ECO on the tile's final views needed no round (+7.00 ps), and the final report reads +5.15 ps of setup
and +7.47 ps of hold. That stage first stopped on a clash in the top's ECO script, which reused the name of its
start folder for the tiles' output pins and so could not copy the start's route report when no round had
routed again; the loop's variable now has its own name.

Whole run and sign-off
----------------------

``make signoff-d4 THREADS=8`` ran from a fresh clone of commit daa2bd5 with an empty build folder, from 07:10 on
2026-12-26. Its tile and top DEFs equal those of the development build (tile ``49061428...``, top
``95c258ca...``).

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (8 min)
   signoff: d4-flow-top            PASS make d4-top (45 min)
   signoff: identity-cycle         PASS make identity-cycle (55 min)
   signoff: d4-xcheck              PASS make d4-xcheck (55 min)
   signoff: signoff-router_tile_d4 FAIL SIGNOFF FAIL router_tile_d4 (not signed off): 22 passed; failed:
                                   mutants, clocks, sdc, constrained, exceptions (97 min)

The tile passed every check of its layout: setup +14.1 ps (``row_in0_flit[3]`` into a row buffer entry), hold
+7.7 ps, electrical, DRC, LVS, routing, grid, IR drop 0.40% (2.80 mV), power 18.7 mW, equivalence, coverage 100%
of lines and 99.10% of branches. It failed on two checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3662 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   ERROR exceptions   0 of 1 items passed, 5358 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
         see .../signoff/router_tile_d4/timing/func/SS/audit.log

The timing audit that serves clocks, sdc, constrained and exceptions ran single-threaded in func at SS for more
than an hour, on a machine loaded with the top's layout, two other sign-off runs and CI; the tile before the
repair passed those checks within the time-out. ``signoff/router_tile_d4.toml`` now sets ``patience = 2``. The
mutants are answered above (section Bench); the tile's function checks were run again with the later bench.

With the bench of later commits, sign-off's function checks (``--only lock,design,bench,coverage,mutants``) pass at
both levels on the same RTL:

====================================  ================  ================  ================  ================
figure                                tile, bench of    top, bench of     tile, bench of    top, bench of
                                      97ca53d           03e1ada           14f421f           14f421f
====================================  ================  ================  ================  ================
mutants caught (bar 26 of 30)         26 of 30          27 of 30          28 of 30          28 of 30
control mutants caught (bar 14)       19 of 20          17 of 20          19 of 20          19 of 20
lines and branches covered            100%, 99.10%      100%, 99.36%      100%, 99.10%      100%, 99.36%
====================================  ================  ================  ================  ================

The tile's survivors are 15 (the input's port state not reset), 18 (a body flit's grant taken as a head take,
whose extra moves of the turn fall while the target is held), 23 (an output VC that a global output never
uses) and 30 (section Bench). The top's are 11, 13 and 17 of the list above. With the bench of 14f421f
(section Surviving mutants answered again) the tile's survivors are 15 and 23, with control 96, and the top's 11
and 17, with control 96; those runs were made on 2026-12-26 (13:28 to 13:49 for the tile, 14:00 to 14:48 for the
top, ``--out`` folders of their own).

Flat timing on these layouts passes where it failed on the earlier ones:

.. code-block:: text

   flat: port budgets of clk count from u_tile0/g_row_buffer[6].u_row_buffer.g_lane[3].u_lane.g_entry[0].entry_data[36]$_DFF_P_/CLK
   flat: result func SS setup_wns 5.6 setup_tns 0.0 setup_failing 0 hold_wns 23.6 hold_tns 0.0 hold_failing 0 unannotated 0
   flat: result func FF setup_wns 135.6 setup_tns 0.0 setup_failing 0 hold_wns 7.7 hold_tns 0.0 hold_failing 0 unannotated 0
   flat: result shift SS setup_wns 420.1 setup_tns 0.0 setup_failing 0 hold_wns 23.6 hold_tns 0.0 hold_failing 0 unannotated 0
   flat: result shift FF setup_wns 546.7 setup_tns 0.0 setup_failing 0 hold_wns 7.7 hold_tns 0.0 hold_failing 0 unannotated 0

The run's own checks:

.. code-block:: text

   signoff: d4-bench               PASS make d4-bench (52 min)
   signoff: d4-xcheck              PASS make d4-xcheck (55 min)
   signoff: d4-flat-timing         PASS make d4-flat-timing (213 min)
   signoff: d4-checks              FAIL make d4-checks (214 min)
   signoff: d4-scan                PASS make d4-scan (218 min)
   signoff: d4-equiv               PASS make d4-equiv (219 min)
   signoff: d4-gate                PASS make d4-gate (219 min)

``d4-checks`` failed on the tile's utilization alone (64.5%, listed in ``signoff/pending``). Flat timing took 213
minutes of the run because it shared the machine with the top's sign-off, two function-only sign-off runs and CI.
``router_d4``'s sign-off, the early checks and the IR sums and maps had not finished when this record was
written; with the bench of daa2bd5 the top's mutants stand at 25 of 30 (the first function check above), so that
sign-off cannot pass. The run was stopped at the end of that session, before ``router_d4``'s sign-off ended.

Whole run of 1bebb0a
--------------------

``make signoff-d4 THREADS=8`` ran again from a fresh clone of commit 1bebb0a with an empty build folder, from
11:55 on 2026-12-26, with the bench of 97ca53d and the tile's sign-off at ``patience = 2``. Its tile and top DEFs
equal those of the run above byte for byte (tile ``49061428...``, top ``95c258ca...``), and so do its timing,
drop and power figures.

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (7 min)
   signoff: d4-flow-top            PASS make d4-top (42 min)
   signoff: identity-cycle         PASS make identity-cycle (52 min)
   signoff: d4-xcheck              PASS make d4-xcheck (52 min)
   signoff: signoff-router_tile_d4 PASS SIGNOFF PASS router_tile_d4: 27 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults, record (133 min)

The tile is signed off: every check passed, among them slack (+14.1 ps setup at SS, +7.7 ps hold at FF), DRC,
LVS, IR drop (0.40%, 2.80 mV), power (18.7 mW), equivalence, coverage (100% of lines, 99.10% of branches) and
mutants (26 of 30, control 19 of 20, with survivors 15, 18, 23 and 30 and control 96). The timing audit behind
clocks, sdc, constrained and exceptions ran single-threaded in func and shift at SS for about 107 minutes, of the
120 that ``patience = 2`` gives, while two function-only sign-off runs shared the machine
(``PASS  exceptions   3 of 3 items passed, 7534 s``); commit e863399 sets ``patience = 3`` for later runs.

.. code-block:: text

   signoff: d4-flat-timing         PASS make d4-flat-timing (240 min)
   signoff: d4-checks              FAIL make d4-checks (240 min)
   signoff: d4-scan                PASS make d4-scan (244 min)
   signoff: d4-equiv               PASS make d4-equiv (245 min)
   signoff: d4-gate                PASS make d4-gate (245 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (255 min)
   signoff: signoff-router_d4      PASS SIGNOFF PASS router_d4: 29 passed; not applicable: frozen, antenna,
                                   rebuilt, faults, record (273 min)
   signoff: d4-ir-sum              PASS make d4-ir-sum (273 min)
   signoff: d4-ir-maps             PASS make d4-ir-maps (273 min)
   signoff: failed: d4-checks

The top is signed off: slack +6.3 ps of setup at SS and +7.9 ps of hold at FF, electrical, DRC, LVS, routing,
grid, IR drop 1.07% (7.47 mV), power 171.1 mW with the tiles, levels (the tile's verdict), goals, coverage (100%,
99.36%) and mutants (27 of 30, control 17 of 20, with survivors 11, 13 and 17 and control 91, 94 and 96). Its
timing audits in func and shift at SS ran from 15:16 to 16:17, well within the 180 minutes that
``patience = 3`` gives each. The summed drop at the
tile instances is at most 8.75 mV, 1.25%, at ``u_tile0`` (``make d4-ir-sum``, limit 2.4%). Flat timing read the
same figures as in the run above (func SS setup +5.6 ps, FF hold +7.7 ps). ``d4-checks`` failed on the tile's
utilization alone:

.. code-block:: text

   FAIL  utilization                  64.5% of 17646 um2 core, at most 64% routed (final target 64%)

``runs/signoff.csv`` holds the figures of both sign-off runs (written with ``--record``). The run shared the
machine with two function-only sign-off runs (section Whole run and sign-off) and CI, so its step times are not
those of a quiet machine. ``make handoff-d4`` and ``make handoff-arcs-d4`` were not part of it.

