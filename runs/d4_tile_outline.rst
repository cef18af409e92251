Derivative at D = 4: tile outline after the repairs
===================================================

The repair of the link ports and output VC allocation (run record Derivative at D = 4: link port and output VC
repairs) left the derivative's tile at 64.5% of its core against the final target of 64% (requirements, Targets:
"Tile outline: square at 64% utilization"), and ``make d4-checks`` failed on it. This record gives the cause,
the new outline, both levels laid out on it and the whole sign-off run of the result.

Cause
-----

The tile floorplan script derives the side from the synthesized area, the growth of the scan twins and an
allowance for the layout, at 64%, rounded up to the 2.16 um pin grid (Router plan, section Tile at D = 4). The
allowance was 9%, from the layouts before the repair. The round-robin turns of the subswitch and the output unit
add 179 um2 to the synthesized tile (8,869 against 8,688 um2, 45,741 cells against 43,839), and the layout grew
10.1% over the scan netlist as before, so the cells of the repaired tile filled 64.5% of the 133.92 um tile's
core (11,383 of 17,646 um2). The specification's outline of that time, at most 17,935 um2, left no larger side.

The specification's limits now follow the floorplan rule with the repaired cells: the tile at most 18,518 um2
(136.08 um a side) and the top at most 220,278 um2 (612.036 by 359.910 um), copied unchanged into
``signoff/``. The 64% target and the 12 um channels stay.

Change
------

``d4/tile.tcl`` sets the allowance to 10%, the growth that the layouts measured. The floorplan script then gives:

.. code-block:: text

   floorplan: synthesized 8869 um2, scan twins +1471 um2, final estimate 11374 um2 (x 1.10)
   floorplan: core 135.00 um square, die 136.08 um square

Any allowance from 9.3% to 12.8% gives the same side. The top floorplan script derives its bands from the
tile as before and builds 612.036 by 359.910 um (220,278 um2), channels 11.736 um, spine 61.56 um, the tile
columns at x = 16.272, 164.088, 311.904 and 459.720 um and the rows at y = 14.040 and 211.680 um. The bump
script finds 84 bumps, 42 on each rail, and writes the same power sources as before, since the die keeps 12
bump columns and 7 rows and the M9 straps lie where they did under each bump; every tile has nine bumps over
it (Router plan, section Bumps at each tile).

First whole run: the top's ECO left shorts
------------------------------------------

``make signoff-d4 THREADS=8`` from a fresh clone of commit 2c2138b (from 19:22 on 2026-12-26) laid the tile out
(the DEF equal to the development build's) and failed the top at its ECO:

.. code-block:: text

   eco: round 1 starts at setup -61.36 ps, hold 5.77 ps
   eco: 5469 cells new or resized, 7653 nets to route again
   eco: round 2 starts at setup -49.66 ps, hold 9.15 ps
   eco: 2965 cells new or resized, 4220 nets to route again
   eco: 37 violations left
   eco: round 2 left routing violations, so no further round

The second round's setup repair buffered 1,550 row bus nets, and its one detailed routing call left 37 shorts
and end-of-line violations, 27 of them where the channel between columns 1 and 2 of the south row opens into
the spine (x = 300 to 312 um, y = 150 um) and 5 where the same channel of the north row does. The router reported that a further call goes on from the wires left. The worst paths before
the ECO are row bus paths into the tiles, as on every derivative layout (``u_tile3/row_in2_flit[45]`` at -61.4 ps,
through a repeater stage of 154 um whose wire took 131.7 ps at a slew of 395 ps); the five rounds of the ECO are
there to repair them. The run was stopped at 20:44, after its bench runs had passed, while its tile sign-off was
still running; its tile sign-off gave no verdict.

Commit 3cafd7d lets the ECO call the detailed router up to three times in a round while violations remain. A
layout whose first call ends clean, as every earlier one did, routes exactly as before.

Layouts
-------

Both levels come from the whole run below, from a fresh clone of commit 3cafd7d. The tile's DEF
(``ab27de60...``) equals those of the first run and of the development build; the top's DEF is
``0354d0e5...``. Area is the flow's final report, and the sign-off rows are the whole run's.

====================  ========  ========  ==========  ==========  ======  ==========================
stage                 WNS (ps)  TNS (ns)  hold (ps)   overflow    DRC     area
====================  ========  ========  ==========  ==========  ======  ==========================
tile synthesis        n/a       n/a       n/a         n/a         n/a     45,741 cells, 8,869 um2
tile placement        +11.1     0         +15.5       n/a         n/a     59% utilization
tile clock tree       +0.4      0         +9.7        n/a         n/a     62%
tile global route     +2.0      0         +10.1       1 edge      n/a     63%
tile detailed route   +3.0      0         +10.1       n/a         0
tile ECO              +7.6      0         +9.8        n/a         0       865 cells new or resized
tile port stage       n/a       n/a       n/a         n/a         0       no buffer put back
tile final, SS        +5.8      0         +17.0       n/a         0       11,480 um2, 63.0% of core
tile final, FF        +85.9     0         +9.5        n/a         0
tile sign-off         +6.4      0         +9.5        n/a         0       18,518 um2 die
top placement         +45.3     0         +15.2       n/a         n/a     70% utilization
top clock tree        +1.3      0         +5.2        n/a         n/a
top global route      -69.0     -1.87     -12.5       71 edges    n/a
top detailed route    n/a       n/a       n/a         n/a         0
top ECO               +6.31     0         +10.1       n/a         0       five rounds from -61.4 ps
top port ECO          +6.32     0         +10.1       n/a         0       no round (tile views equal)
top final             +5.50     0         +9.6        n/a         0       220,278 um2 die
top sign-off          +5.7      0         +9.9        n/a         0
====================  ========  ========  ==========  ==========  ======  ==========================

The top's ECO rounds:

.. code-block:: text

   eco: round 2 starts at setup -49.66 ps, hold 9.15 ps
   eco: 2965 cells new or resized, 4220 nets to route again
   eco: 37 violations left after routing call 1
   eco: 0 violations left after routing call 2
   eco: round 3 starts at setup -36.29 ps, hold 9.10 ps
   eco: 531 cells new or resized, 1054 nets to route again
   eco: round 4 starts at setup -0.82 ps, hold 10.13 ps
   eco: 132 cells new or resized, 288 nets to route again
   eco: round 5 starts at setup 4.64 ps, hold 10.13 ps
   eco: 86 cells new or resized, 193 nets to route again

No tile clock was delayed (every tile's inputs had at least 6.3 ps of setup). The tile's port stage put back no
buffer, so its views before and after it are equal, and the top's port ECO found timing met and ran no round of
its own; its last step, the tool's routed repair, kept one round (one repeater and three slew buffers, setup
6.26 to 6.28 ps on its extraction), so that stage changed the top (DEF ``79254b7e...`` before, ``0354d0e5...``
after).

Whole run of 3cafd7d
--------------------

``make signoff-d4 THREADS=8`` from a fresh clone of commit 3cafd7d with an empty build folder, from 20:14 on
2026-12-26, with the bench of 14f421f and the tile's sign-off at ``patience = 3``:

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (8 min)
   signoff: d4-flow-top            PASS make d4-top (55 min)
   signoff: d4-bench               PASS make d4-bench (64 min)
   signoff: identity-cycle         PASS make identity-cycle (68 min)
   signoff: d4-xcheck              PASS make d4-xcheck (68 min)
   signoff: signoff-router_tile_d4 PASS SIGNOFF PASS router_tile_d4: 27 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults, record (145 min)

The tile is signed off: every check passed, among them slack (+6.4 ps of setup at SS from ``row_in2_flit[3]``,
+9.5 ps of hold at FF), DRC, LVS, IR drop (0.37%, 2.57 mV on VSS), power (18.6 mW), equivalence, coverage (100%
of lines, 99.10% of branches) and mutants (28 of 30, control 19 of 20, with survivors 15 and 23 and control 96,
as in the function-only runs with this bench). Its timing audits ended at 8,242 s. The setup margin is thinner
than on the 133.92 um tile (+14.1 ps there); the worst path is a row bus input into its lane buffer, and why it
lost 7.7 ps on the larger tile was not analysed.

.. code-block:: text

   signoff: d4-flat-timing         FAIL make d4-flat-timing (238 min)
   signoff: d4-checks              PASS make d4-checks (239 min)
   signoff: d4-scan                PASS make d4-scan (243 min)
   signoff: d4-equiv               PASS make d4-equiv (244 min)
   signoff: d4-gate                PASS make d4-gate (244 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (251 min)
   signoff: sign-off of router_d4: still running at 00:45 (report at 6,819 s: 22 checks passed, none failed)
   

The top: its sign-off passed every check that had ended when this record was written (00:45 on 2026-12-27): slack (+5.7 ps of setup at SS on ``local3_in_flit[59]`` into ``u_tile5``, +9.9 ps of hold at FF on ``global4_in_flit[2]`` into ``u_tile7``, read from its reports), electrical, corners, DRC, LVS, grid, IR drop (0.92%, 6.45 mV on VSS), power, coverage, bench, gate simulation and mutants (28 of 30, control 19 of 20). Its routing check and timing audits were still running, so the run's verdict for the top and its IR sums at the tile instances are not on record; the run was stopped at 00:46, before them.

``d4-checks`` passes, the tile's utilization among its targets:

.. code-block:: text

   PASS  utilization                  63.0% of 18225 um2 core, at most 64% routed (final target 64%)

Flat timing fails at func SS, and passes the other three runs:

.. code-block:: text

   flat-timing: func SS: setup WNS -10.4 ps TNS -991.9 ps (357 failing), hold WNS 25.5 ps TNS 0.0 ps (0 failing), 0 unannotated: FAIL
   flat-timing: func FF: setup WNS 126.3 ps TNS 0.0 ps (0 failing), hold WNS 9.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift SS: setup WNS 451.2 ps TNS 0.0 ps (0 failing), hold WNS 25.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift FF: setup WNS 553.1 ps TNS 0.0 ps (0 failing), hold WNS 9.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS

Its failing endpoints are the local link inputs of ``u_tile5`` and ``u_tile4`` (worst ``local3_in_flit[59]`` into
``u_tile5/u_input1.link_flit[59]``, -10.45 ps). Flat timing counts the port budgets of ``clk`` from
``u_tile3/u_output0.g_lane[4].u_lane.g_entry[2].entry_data[27]$_DFF_P_/CLK``, the register that stands for the
mean of all registers, which the tiles dominate; sign-off counts from the top's own registers and reads +5.7 ps
on the same input. This is the offset that failed flat timing on the closure layouts (Router plan, section
Closure at D = 4); the layouts of the 133.92 um tile happened to pass it (+5.6 ps), and these do not. The offset
between the two references on these layouts was not measured, and no repair was tried in that session. The miss
was listed in ``signoff/pending`` (row ``router_d4-flat-timing``); the next two sections measure the offset and
repair it on the top.

``runs/signoff.csv`` was not updated from this run: its tile rows were written with ``--record`` in the clone,
but the top's were not yet, and the committed file keeps the figures of the whole run of 1bebb0a for both levels.
The top's sign-off was in its timing audit at func SS (started about 00:35) and its routing check when this
record was written at 00:48; the run was stopped at 00:46 so that the session landed between runs, and its verdict is therefore not on record.

Hold buffer trim on the top's link inputs
-----------------------------------------

Commits 8ca1a83, 14d87e8 (stage) and 7409f18 (make include). Flat timing's miss above is the offset between two
references of the port budgets. Measured on the layouts of the whole run of 3cafd7d:

- Sign-off (the top with the tiles' views) counts from
  ``u_register_file.g_port[4].u_output_count.value[2]$_SDFF_PP0_/CLK``, 539.7 ps at SS (late); flat timing counts
  from ``u_tile3/...entry_data[27]$_DFF_P_/CLK``, 553.4 ps. A flat session without derates, sampling one register
  in seven, put the top's 759 sampled registers at a mean of 498.0 ps and the tiles' at 497.9 (``u_tile1``) to
  511.0 ps (``u_tile4``), 505.9 ps over all.
- On the same link inputs flat timing read 16.1 ps less setup than the views: ``local3_in_flit[59]`` into
  ``u_tile5`` -10.45 against +5.75 ps, ``local2_in_flit[13]`` -9.85 against +6.23 ps (views timed with sign-off's
  layout database and parasitics, ad hoc session outside the repository).
- Those inputs have 12 to 30 ps of hold at FF on the views, behind two to four hold buffers of the top
  (``hold33030``, ``hold38030``, ``hold41914`` on ``local3_in_flit[59]``) and three of the tile.

The new stage ``trim`` runs after the port ECO (Router plan, section Closure at D = 4). Trials on the port ECO's
layout of that run, outside the build:

====================================================  ========================  =========================
trial                                                 link inputs on the views  flat timing, func SS
====================================================  ========================  =========================
before (final of 3cafd7d)                             +5.50 ps, hold +9.59 ps   -10.4 ps, 357 endpoints
trim of the nearest BUFx2 (432 removed)               +10.84 ps, hold +6.51 ps  not run
best hold buffer, 2 ps allowed (467 removed)          +11.00 ps, hold +5.71 ps  -4.3 ps, 26 endpoints
1 ps allowed (478) and a repair round at 20 ps        +1.08 ps, hold +9.57 ps   not run
trim (478 removed) and resizing (46 cells), 14d87e8   +18.75 ps, hold +3.88 ps  see below
====================================================  ========================  =========================

The repair round put 297 hold buffers back, and is not used. The 26 endpoints left by the trim alone were inputs
without a hold buffer of the top (``global4_in_flit[0]`` into ``u_tile7``: a BUFx2 input buffer driving 16.9 fF,
60.8 ps at SS) or with too little hold for any buffer (``local0_link_up`` into ``u_tile4``: 11.7 ps, against a
library hold time of 110.4 ps at that pin of the tile's view); the resizing reaches them.

Top-only check of 14d87e8
-------------------------

This is not a whole run. A fresh clone of commit 14d87e8 got a build folder of hard links to the whole run of
3cafd7d with the top's final stage, its sign-off, flat timing and hand-off removed, so that ``make d4-top``
redid only the trim, the final stage and the GDS; the tile (DEF ``ab27de60...``) and its sign-off are those of
that run. The top's final DEF is ``15ee6f58...``.

.. code-block:: text

   trim: 706 link inputs at or above 20.0 ps, 478 to trim, 30 kept for their hold, 18 without a hold buffer of the top
   trim: 478 buffers removed, 478 nets to route again
   trim: 0 violations left after routing call 1
   trim: 46 cells new or resized, 92 nets to route again
   trim: 0 violations left after routing call 1
   trim: 46 cells resized on the inputs that the trim could not reach
   trim: link inputs after, setup 18.75 ps, hold 3.88 ps
   trim: wall 388.91 s, peak 3080064 kB

The trim removed 371 BUFx4, 97 BUFx2 and 10 BUFx3 hold buffers; the resizing kept 46 of its 50 trials. The final
stage read +16.42 ps of setup and +3.88 ps of hold on the extracted wires.

The checks ran from a script outside the repository in that clone, in the order of ``scripts/d4_signoff.sh``
for the top: ``signoff run signoff/router_d4.toml --record -j 8`` beside the own checks of the layouts, then the
IR sums and maps (03:48 to 05:59 on 2026-12-27):

.. code-block:: text

   signoff: d4-flat-timing         PASS make d4-flat-timing (97 min)
   signoff: d4-checks              PASS make d4-checks (99 min)
   signoff: d4-scan                PASS make d4-scan (104 min)
   signoff: d4-equiv               PASS make d4-equiv (105 min)
   signoff: d4-gate                PASS make d4-gate (105 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (114 min)
   signoff: signoff-router_d4      PASS SIGNOFF PASS router_d4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (131 min)
   signoff: d4-ir-sum              PASS make d4-ir-sum (131 min)
   signoff: d4-ir-maps             PASS make d4-ir-maps (131 min)
   signoff: commit 14d87e846709b119b752c1e9b8123905d53fffa0 (with changes)
   signoff: every step passed in 131 min

The change that the last lines name is the top's layout picture, which ``make doc/images/router_d4.png`` drew
in the clone from the new final DEF at 05:38 (the picture in ``doc/images`` now), and ``runs/signoff.csv``,
which ``--record`` wrote there.

``router_d4`` passes sign-off whole on the trimmed top: setup +16.6 ps at SS (func), hold +4.0 ps at FF
(``local1_in_flit[12]`` into ``u_tile4``), shift setup +451.2 ps, DRC and LVS, IR drop 0.92% (6.45 mV), 170.6
mW at the workload with the tiles, coverage 100% of lines and 99.36% of branches, mutants 28 of 30 (survivors
11 and 17) and control 19 of 20 (survivor 96), as in the run of 3cafd7d. Summed with the tile's, the drop is
at most 1.14% at ``u_tile1`` (VSS, 7.97 mV) against 2.4% (``make d4-ir-sum``). Hold on the link inputs fell
from +9.9 to +4.0 ps, the trim's floor of 3 ps and the 0.1 ps between the two timers; setup rose from +5.7 to
+16.6 ps.

Flat timing passes all four runs:

.. code-block:: text

   flat-timing: func SS: setup WNS 5.3 ps TNS 0.0 ps (0 failing), hold WNS 25.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: func FF: setup WNS 137.1 ps TNS 0.0 ps (0 failing), hold WNS 9.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift SS: setup WNS 451.2 ps TNS 0.0 ps (0 failing), hold WNS 25.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift FF: setup WNS 553.1 ps TNS 0.0 ps (0 failing), hold WNS 9.5 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS

The worst flat setup is ``global3_in_flit[13]`` into ``u_tile3/u_input1.link_flit[13]`` (+5.34 ps); the worst
flat hold is inside the tiles (``u_subswitch.target_allowed``, +9.52 ps, as before), so every link input keeps
more hold flat than the views' +4.0 ps. The row ``router_d4-flat-timing`` left ``signoff/pending``.

What this check is not: the tile was not laid out or signed off again (its inputs are unchanged, and its DEF and
sign-off are those of the whole run of 3cafd7d), and the bench, identity-cycle and four-state runs were not
repeated (they read the RTL, which is unchanged). The hand-off views of the trimmed top were written after it, in the
same clone (hand-off record, section Trimmed top). ``runs/signoff.csv`` is not updated: the
clone's file holds the top's rows of this check and the tile's of the run of 1bebb0a, and the committed file
keeps the run of 1bebb0a for both levels. One ``make signoff-d4`` from a fresh clone is still needed for the
derivative to count as signed off.

Not run
-------

- A whole ``make signoff-d4`` of commit 14d87e8 or later (both levels laid out and signed off in one run) was
  not run: it takes about 4.7 hours, more than was left in the session after the trim was checked.
- ``make signoff-d4 RELEASE=1`` was not run, so the derivative is not released.
- CI was not run by hand after commit ab8bdea; the later commits change the tile's allowance, the top ECO's
  routing calls, the derivative's top trim (a stage that only the derivative's build runs), records and
  documents. ``.ci/run`` itself was not run.
- Releases 1.0 and 1.1 were not rebuilt after commit 3cafd7d; the trim stage runs only where ``TOP_TRIM_SETTINGS``
  is set, which only the derivative's make include does. Their top ECO's round ended clean after its one
  routing call in the 1.0 rebuilds of 11f70ad and ab8bdea, where a further call does not run.
- The port ECO stages stay in the derivative's build. The tile's port stage put back no buffer (its views before
  and after it are equal byte for byte), but the top's port ECO changed the layout through its routed repair, and
  the trim starts from its result. Without the stages the top would come from another layout, not made.
- ``make mutant-proofs`` was not run again: the RTL and the survivors' places are those of its last run.
- Why the tile's worst setup path lost 7.7 ps against the 133.92 um layout was not analysed.
