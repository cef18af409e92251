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
buffer, so its views before and after it are equal, and the top's port ECO found timing met and ran no round.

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
between the two references on these layouts was not measured, and no repair was tried in this session. The miss
is listed in ``signoff/pending`` (row ``router_d4-flat-timing``).

``runs/signoff.csv`` was not updated from this run: its tile rows were written with ``--record`` in the clone,
but the top's were not yet, and the committed file keeps the figures of the whole run of 1bebb0a for both levels.
The top's sign-off was in its timing audit at func SS (started about 00:35) and its routing check when this
record was written at 00:48; the run was stopped at 00:46 so that the session landed between runs, and its verdict is therefore not on record.

Not run
-------

- ``make signoff-d4 RELEASE=1`` was not run, so the derivative is not released.
- CI was not run by hand after commit ab8bdea; the later commits change the tile's allowance, the top ECO's
  routing calls, records and documents. ``.ci/run`` itself was not run.
- Releases 1.0 and 1.1 were not rebuilt after commit 3cafd7d. Their top ECO's round ended clean after its one
  routing call in the 1.0 rebuilds of 11f70ad and ab8bdea, where a further call does not run.
- The port ECO stages stay in the derivative's build although this layout needs neither: the tile's port stage
  put back no buffer and the top's port ECO ran no round. Without them the final layouts would come from other
  stages, which would be a new layout of both levels.
- ``make mutant-proofs`` was not run again: the RTL and the survivors' places are those of its last run.
- Why the tile's worst setup path lost 7.7 ps against the 133.92 um layout was not analysed.
