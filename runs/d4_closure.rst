Derivative at D = 4: closure
============================

The derivative's first whole sign-off left the top at -4.0 ps of setup on three link inputs of ``u_tile0``, flat
timing at -20.1 ps, and the tile's flow report at -0.79 ps where sign-off read +6.4 ps (run record Derivative at
D = 4). These runs found the causes and fixed what the layouts allowed. They ran on 2026-12-25 in the work tree
from commit 450f850 to 4bb3f47, at 8 threads unless noted, each in a build folder of its own, and were judged on
the flow's final reports and on ``signoff run --only slack``.

Flow against sign-off
---------------------

On the layouts of the first sign-off, the top's flow read +0.22 ps and sign-off -4.0 ps. Sign-off extracts the
DEF again with OpenROAD and times it in its own session. Its extraction, read into a session of the flow, gave
-3.56 ps setup and +2.90 ps hold (sign-off -4.0 and +3.1 ps), so the timers agree and the extractions do not.
The resistance of each net was the same in both files, and the capacitance was not:

====================  ================  ================
clock net             flow's SPEF       sign-off's SPEF
====================  ================  ================
``clknet_0_clk``      15.6 fF           17.4 fF
``clknet_2_0_0_clk``  21.3 fF           22.5 fF
``clknet_1_0_0_clk``  9.91 fF           9.65 fF
====================  ================  ================

The top's reference register then arrives at 540.9 ps in the flow and at 554.7 ps in sign-off. Setting the cut
layers' resistance in the router's own extraction changed no figure. The tile showed the same cause: its final
report read -0.79 ps, and the same session on sign-off's extraction read +3.43 ps (sign-off +6.4 ps).

The final stage of each level of the derivative therefore writes the DEF of the layout and extracts it with
OpenROAD as sign-off does, with the kit's via resistances (``flow/lib/extract.tcl``; ``final_extractor`` in
``d4/tile.tcl`` and ``d4/top.tcl``). The views, the SPEF files and the flow gate's reading then come from that
extraction. On the closure layouts the two agree:

==============================  ==========================  ==========================
level and layout                flow's final report         sign-off
==============================  ==========================  ==========================
tile, closure layout            +4.66 ps, +6.91 ps (SS)     +6.44 ps, +7.43 ps
top, ECO rounds at 5 ps         +1.92 ps, +5.33 ps          +2.01 ps, +5.28 ps (slack)
top, closure layout             +1.18 ps, +5.49 ps          +1.27 ps, +5.54 ps
==============================  ==========================  ==========================

The closure layouts' sign-off figures are those of the whole runs of ``make signoff-d4`` at commit c084409; the
second line is ``signoff run --only slack`` on a layout of the ECO's earlier settings.

The ECOs still time on the router's own extraction, which read the top's worst setup from 1.7 ps below to 4.4
ps above sign-off's parasitics on the same layouts, and hold up to 2.9 ps above. The top's ECO rounds therefore
repair at 8 and 5 ps and go on until 5 ps of setup and 3 ps of hold (``round_margins``, ``round_stop``), and
the tile's ECO ends with the tool's routed repair at 10 and 5 ps (``eco_routed_margins``), where the gap was
-1.3 to +5.7 ps.

Link inputs and outputs of the corner tiles
-------------------------------------------

The failing path ran from ``global1_in_flit[36]`` at the west die edge (x = 0.04 um, y = 348.5 um) to the pin
``link1_in_flit[36]`` of ``u_tile0`` at x = 139.1 um on the tile's north edge: a margin wire of 140 um through
the port buffer and two repeaters, 92 ps at SS. Each corner tile's second link goes to a global port on the
nearer die edge, and the tile put that link's pins on the half of its outer edge away from it. The same held
for the outputs of ``u_tile3`` and ``u_tile7`` (``global3_in_credit_valid`` at -1.2 ps and ``global4_out_flit``
at -1.7 ps on sign-off's extraction).

In every orientation of the tiles the start of the outer edge faces the die edge of the corner tiles' global
ports, so ``link_pin_regions`` in ``d4/tile.tcl`` puts both links there:

====================================  ==================  ==================  ================================
layout                                tile, final SS      top, final          cause
====================================  ==================  ==================  ================================
1.x pins (first sign-off)             -0.79 ps            +0.22 ps (own       margin wires to 150 um
                                                          extraction)
link 1 first, then link 0, each in    -12.54 ps           +4.65 ps, +1.95 ps  ``link1_link_up`` to the credit
a quarter of the edge                                     hold                counts of ``u_output1``, whose
                                                                              column pins stayed on the other
                                                                              half of the spine edge
link 0 in the first 30%, link 1 in    +4.49 ps            +0.03 ps, -0.80 ps  the ECO delayed the clocks of
the next 30%                                              hold                tiles 5 to 7
====================================  ==================  ==================  ================================

The last line is the layout kept. Its margin wires to the global ports are at most about 96 um.

The top's ECO then delayed the clock pins of ``u_tile5`` to ``u_tile7``, whose link inputs had 0.1 to 0.5 ps of
setup and 5 to 6 ps of hold. The delay takes about 16 ps of hold at FF, and the final report read -0.80 ps of
hold into ``u_tile7`` from ``local6_in_flit[4]``, behind four hold buffers of the top and three of the tile. A
tile's clock is now delayed only where its inputs keep 21 ps of hold (``skew_hold_floor``), and on the closure
layouts none is.

Port buffer of the tile
-----------------------

The whole sign-off of the closure tile (``signoff run --record``, 09:18 to 10:20) passed every check but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 509 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: col_in1_flit[64]

Setup repair before routing had taken out that port's buffer (the routed tile already drove four gates and a
repeater from the pin). ``make checks`` holds no such rule, and ``signoff run --only slack`` had not shown it.
The ECO now puts a buffer back on every port that meets logic (``keep_port_buffers``):

==============================================  =================  ==================================
where the buffer is put back                    tile, final SS     top
==============================================  =================  ==================================
before the routed repair, which then held the   +5.61 ps           ECO stalled at -27.6 ps, its fourth
port buffers fixed                                                 round left 74 shorts
after the routed repair                         +2.65 ps, on       ECO ended at -17.0 ps, final
                                                col_in1_flit[64]   -28.1 ps (row bus 4 into u_tile6)
not put back                                    +4.66 ps           final +1.18 ps, sign-off slack
                                                                   +2.0 ps (closure layouts)
==============================================  =================  ==================================

In the first way the routed repair took another course and the tile's views changed enough that the top's
ECO, which had closed at +1.18 ps on the earlier tile, stalled: its fourth round changed 5,583 cells and left 74
shorts, and the extraction after it refused the layout. An undo of such a round (a snapshot before each round,
restored on violations) was tried, and the place-and-route tool then stopped without a message in the routed
repair after the undo; it was taken out again. Put back after the routed repair, the buffer changed the tile
by that buffer and its two nets alone (its worst path became the new buffer's input, +2.65 ps, and every other
path read as before), and yet the top's ECO started at -86.7 ps, delayed the clock of ``u_tile2`` and ended at
-17.0 ps on its own extraction and -28.1 ps in the final report. The top's layout moves far on a small change of
the tile's views, and only the tile without the buffer has closed the top. The derivative therefore keeps the
tile without it (``keep_port_buffers`` is 0), and the miss stands in ``signoff/pending`` with this cause.

This was later closed by an ECO at both levels (section Port ECO below): the top is laid out on the tile's views
from before the buffer, and takes the tile with it in a second ECO on its routed layout.

What limits the margins
-----------------------

Setup and hold slack of each link input add up to a window that no placement of the clock moves much. Port
budgets count from a reference register of the top, and the timer gives no credit for the clock path that the
reference register shares with the capturing register. On a tree of about 520 ps at SS and 320 ps at FF, the
5% derates then take about 80 ps of the window at the two corners. The hold buffers that close the fast corner
cost twice to three times their delay at SS. On the closure layouts the windows of the inputs into the tiles
with local and global links are 9 to 19 ps (the ECO's figures on its own extraction, before its routed repair):

====  ================  ===============  =================
tile  setup into (ps)   hold into (ps)   setup out of (ps)
====  ================  ===============  =================
0     +0.8              +10.8            +7.7
1     +19.8             +29.7            +32.5
2     +10.9             +29.1            +31.5
3     +2.0              +10.2            +17.6
4     +3.0              +16.1            +7.5
5     +2.5              +10.1            +24.8
6     +2.4              +7.3             +24.3
7     +2.3              +6.5             +11.8
====  ================  ===============  =================

The top's worst setup path on the closure layouts is not a link: ``u_register_file.discard_tile_sum[23]`` to
``discard_amount[4]``, +1.2 ps in the final report, through two full adders of the kit (FAx1) and a capture
register clocked 76 ps earlier than the launching one, late against early.

Flat timing
-----------

``make d4-flat-timing`` on the closure layouts read func SS setup -28.5 ps over 1,236 endpoints (-18.0 ns in
all), hold +25.2 ps:

.. code-block:: text

   flat: port budgets of clk count from u_tile2/u_output0.g_lane[0].u_lane.g_entry[0].entry_data[45]$_DFF_P_/CLK
     604.83  604.83   clock network delay (propagated)
     340.00  944.83 v input external delay
      30.40  976.49 v hold33557/Y (BUFx4_ASAP7_75t_L)
      31.41 1007.90 v hold33558/Y (BUFx4_ASAP7_75t_L)
      28.37 1036.27 v hold29387/Y (BUFx6f_ASAP7_75t_L)
      59.29 1095.56 v u_tile0/input4726/Y (BUFx2_ASAP7_75t_SL)
     519.76 1195.76   clock network delay (propagated)
             -28.53   slack (VIOLATED)

Flat timing counts the port budgets from the mean of all registers, which the tiles' dominate. The top's tree
puts the tiles' registers 34 to 45 ps after the top's at SS (24 to 35 ps at FF) at the clock stage, so that mean
lies about 29 ps after the top's reference register (575.9 ps late), from which sign-off and the hand-off
constraints count. The shorter margin wires also gave the top's hold repair three buffers on this input.

A tree that lifted six of the tiles by one level, over their own leaf buffers, put their registers 5 to 15 ps
after the top's, and the top's ECO ended at -12.6 ps of setup, since the inputs into the tiles lost the delay
that had served them. It was not kept. Flat timing stays listed in ``signoff/pending`` with its figure.

Flat timing: three attempts
---------------------------

A probe of flat timing at func FF on the closure layouts (the flat session with reports through the tiles' link
pins added) gave the hold slack that the link inputs have there, 21.5 to 47.3 ps (the least on
``u_tile7/u_input0.link_inter_select[4]``). The endpoint of the worst setup path,
``u_tile0/u_input1.link_inter_select[10]``, has +39.2 ps of hold through ``global1_in_flit[16]`` behind two of the
top's hold buffers, and -28.5 ps of setup through ``global1_in_flit[14]`` behind three. The top pads each link
pin for the shortest path behind it: in the top's final report ``u_tile7``'s view asks 132.8 ps of hold at
``link0_in_flit[13]`` at FF, against the tile's clock pin, and the top gives it four BUFx3 in front of the pin.

Sign-off counts the link budgets from the top's registers and flat timing from all registers, about 30 ps later at
SS and 15 ps later at FF on the closure layouts. A link input must pass both, so its window of setup and hold has to
hold that offset twice over, and the windows are 9 to 19 ps (section What limits the margins). Each attempt moved
one side of this:

==========================================  ==================================  ==================================
attempt                                     what it gave                        top
==========================================  ==================================  ==================================
tiles lifted one level over their own leaf  tiles 5 to 15 ps after the top's    ECO ended at -8.4 ps, final
buffers (six tiles)                         registers                           -12.6 ps
link budgets from what the top gives:       tile final +5.37 ps, FF hold        link inputs -23.9 ps (no hold
minimum -15 ps and maximum 400 ps at the    +3.62 ps; sign-off slack 30 of 30   buffer at the top, but the tile's
tile's link inputs, against 15 and 450      items (``--only slack``)            five RVT hold buffers behind the
                                                                                pin); final -54.9 ps on a row bus
a tree with the tiles nearer the top's      tiles 5 to 13 ps after the top's    ECO ended at -25.8 ps, final link
registers (global placement weighing        registers, insertion 585 ps (517    inputs -18.6 ps, tile outputs
routing too)                                before)                             -19.4 ps
==========================================  ==================================  ==================================

With the tile padding its own short link paths, at a minimum of -25 ps the tile's direct link registers met
setup by 0.9 ps behind five hold buffers, and at -25 and 450 ps by -30 ps: a hold buffer of the tile costs about
2.8 times its FF delay at SS, against about 2.1 for the top's, and the tile repairs hold at a margin of 10 ps,
the top at 5. The hold that the top no longer gave cost the link paths more inside the tile. In the second and
third attempt the top's placement moved the register file (below), so those top figures also hold its
congestion. None closed the top, and flat timing stays listed with the closure layouts' figure. Not tried: a
tree of less insertion delay, which would narrow the offset and the derates together.

Register file placement
-----------------------

On the tiles of the second attempt and of the first port-buffer tile (port wires held against repair, minimum 15
ps), the top's timing-driven global placement put the register file at x 94 to 245 um (median 223 um), against
66 to 223 um (median 90 um) on the closure layouts. Global routing then found 4,564 and 7,251 congested gcell
edges, 4,000 of them at x 150 to 250 um around the first channel's mouth, against 634 on the closure layouts,
and the row buses through there missed by up to 69 ps at global route; the top's ECO ended at -63 ps. Held in
x 20 to 112 um by a region, the register file packed into x 19 to 32 um (10,127 congested edges, final -255 ps);
held in x 40 to 140 um with three sites of padding a side, 10,061 edges and -307 ps; placed with routing weighed
too, 281 edges but a longer tree (third attempt above). None of these was kept: the top's layout moves far on
small changes of the tile's views, which led to the port ECO below.

Port ECO
--------

The tile's ECO layout, whose views closed the top, is kept, and the port buffer goes back on it afterwards:

- ``flow/router_tile/ports.tcl`` reads the tile's ECO database, puts a buffer on each port that meets logic
  (``col_in1_flit[64]`` only), places it among the fixed cells, routes its nets and writes the tile's final
  layout. The views of the ECO layout before it go to ``build/d4/router_tile/top_views``.
- The top is laid out, up to and including its ECO, on those views, which are the closure tile's byte for byte
  (DEF d366d98b..., SS Liberty 33d9002f...), so its ECO ends as on the closure layouts (+2.87 ps).
- The top's ECO then runs again on its routed layout with the tile's final views (stage ``eco_ports``), and the
  final stage reads that layout with the same views.

In the work tree at commit 0dc43ba (make include 5df3690), 8 threads:

.. code-block:: text

   ports: buffer put back on col_in1_flit[64]
   ports: 1 port buffers put back
   ports: detailed route left no violation
   tile final SS: worst slack max 2.68, min 6.91; FF: min 9.15
   eco: round 1 starts at setup 2.87 ps, hold 6.46 ps            (eco_ports, on the tile's final views)
   eco: 171 cells new or resized, 359 nets to route again
   eco: round 2 starts at setup -3.04 ps, hold 6.45 ps
   ...
   eco: round 5 starts at setup 2.64 ps, hold 6.45 ps
   eco: after: worst slack max 2.69, min 6.43
   top final: worst slack max 1.20, min 5.53

The rounds run since the derivative's ECO goes on until 5 ps of setup; in five rounds they changed 292 cells, and
the ECO ended within 0.2 ps of the closure layouts' figure.

Whole run with the port ECO
---------------------------

``make signoff-d4 THREADS=8`` ran from a fresh clone of commit 5df3690 with an empty build folder, from 17:03 to
19:01 on 2026-12-25 (118 minutes), with ``--record``. Its layouts are those of the port ECO above byte for byte
(tile DEF 246cd5ca..., top DEF 90b0471c...), and its tile views for the top's layout equal the closure tile's.

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (4 min)
   signoff: d4-flow-top            PASS make d4-top (19 min)
   signoff: d4-bench               PASS make d4-bench (21 min)
   signoff: identity-cycle         PASS make identity-cycle (21 min)
   signoff: d4-xcheck              PASS make d4-xcheck (21 min)
   signoff: signoff-router_tile_d4 PASS SIGNOFF PASS router_tile_d4: 27 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults, record (54 min)
   signoff: d4-flat-timing         FAIL make d4-flat-timing (90 min)
   signoff: d4-checks              PASS make d4-checks (91 min)
   signoff: d4-scan                PASS make d4-scan (93 min)
   signoff: d4-equiv               PASS make d4-equiv (93 min)
   signoff: d4-gate                PASS make d4-gate (93 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (97 min)
   signoff: signoff-router_d4      PASS SIGNOFF PASS router_d4: 29 passed; not applicable: frozen, antenna,
                                   rebuilt, faults, record (117 min)
   signoff: d4-ir-sum              PASS make d4-ir-sum (117 min)
   signoff: d4-ir-maps             PASS make d4-ir-maps (117 min)

   flat-timing: func SS: setup WNS -26.4 ps TNS -17938.0 ps (1293 failing), hold WNS 25.2 ps TNS 0.0 ps (0 failing), 0 unannotated: FAIL
   flat-timing: func FF: setup WNS 110.7 ps TNS 0.0 ps (0 failing), hold WNS 9.6 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift SS: setup WNS 411.7 ps TNS 0.0 ps (0 failing), hold WNS 25.9 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift FF: setup WNS 527.1 ps TNS 0.0 ps (0 failing), hold WNS 9.6 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS

=====================================  ======================  ======================
figure                                 ``router_tile_d4``      ``router_d4``
=====================================  ======================  ======================
setup slack, func SS                   +4.34 ps                +1.29 ps (links +1.6 ps)
hold slack (worst corner)              +7.43 ps (SS)           +5.59 ps (FF)
flow's final report                    +2.68 ps, +6.91 ps      +1.20 ps, +5.53 ps
utilization, SLVT share                63.6%, 14.5%            70.4% of the top's rows, 0.0%
power at the workload, TT              18.23 mW                167.24 mW with the tiles
static IR drop, worse rail             0.58% (4.08 mV)         1.13% (7.91 mV); 1.33% summed at ``u_tile0``
mutants, all and control               29 of 30, 20 of 20      29 of 30, 19 of 20
=====================================  ======================  ======================

The worst flat path is ``local5_in_flit[50]`` into ``u_tile6/u_input1.link_flit[50]``. The runs wrote their
figures to ``runs/signoff.csv``; coverage and the bench figures are those of the earlier run. In the same clone
``make handoff-d4 -j 4`` wrote 44 files and passed its 18 read-back checks (19:01 to 19:04), its manifest giving
both levels as PASS, and ``make handoff-arcs-d4`` finished every view and flat session (19:04 to 19:15):

.. code-block:: text

   arcs: view FF rst_n      setup  bound, slack 623.0 ps at u_router/rst_n (required 623.0, arrival 0.0)
   arcs: flat FF rst_n      setup  bound, slack 645.2 ps at u_core_reset_sync.stage1$_DFF_P_/D (required 661.5, arrival 16.2)
   arcs: view FF ring_rst_n setup  bound, slack 636.0 ps at u_router/ring_rst_n (required 636.0, arrival 0.0)
   arcs: flat FF ring_rst_n setup  bound, slack 653.9 ps at u_ring_reset_sync.stage1$_DFF_P_/D (required 663.4, arrival 9.5)

CI (``make ci THREADS=4``, empty ``HOME``) passed 32 steps in a fresh clone of commit c9eaafd (17:26 to 17:57),
and in a fresh clone of the same commit ``make release-1.0-check`` passed and the rebuilt 1.1 ECO's 12 files
equalled the release 1.1 build's (17:11 to 17:21, three threads; also at 5b5c887, 15:31 to 15:40).

Whole run of the closure layouts
--------------------------------

``make signoff-d4 THREADS=8`` ran from a fresh clone of commit c084409 with an empty build folder, from 11:42 to
13:54 on 2026-12-25 (132 minutes). Its tile DEF (d366d98b...) and top DEF (b9743cb7...) are those of the closure
layouts above byte for byte.

.. code-block:: text

   signoff: d4-flow-tile           PASS make d4-tile d4-tile-final d4-tile-gds d4-tile-route (5 min)
   signoff: d4-flow-top            PASS make d4-top (21 min)
   signoff: d4-bench               PASS make d4-bench (23 min)
   signoff: identity-cycle         PASS make identity-cycle (24 min)
   signoff: d4-xcheck              PASS make d4-xcheck (24 min)
   signoff: signoff-router_tile_d4 FAIL SIGNOFF OPEN router_tile_d4 (not signed off): 26 passed; open: electrical;
                                   not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (62 min)
   signoff: d4-flat-timing         FAIL make d4-flat-timing (101 min)
   signoff: d4-checks              PASS make d4-checks (102 min)
   signoff: d4-scan                PASS make d4-scan (104 min)
   signoff: d4-equiv               PASS make d4-equiv (104 min)
   signoff: d4-gate                PASS make d4-gate (105 min)
   signoff: d4-early               PASS make d4-tile-early d4-top-early (109 min)
   signoff: signoff-router_d4      FAIL SIGNOFF OPEN router_d4 (not signed off): 28 passed; open: levels;
                                   not applicable: frozen, antenna, rebuilt, faults, record (131 min)
   signoff: d4-ir-sum              PASS make d4-ir-sum (131 min)
   signoff: d4-ir-maps             PASS make d4-ir-maps (131 min)

The tile's only open item is the listed port buffer, and the top's is its ``levels`` check, which reads the
tile's OPEN verdict. Flat timing:

.. code-block:: text

   flat-timing: func SS: setup WNS -28.5 ps TNS -18003.6 ps (1236 failing), hold WNS 25.2 ps TNS 0.0 ps (0 failing), 0 unannotated: FAIL
   flat-timing: func FF: setup WNS 110.6 ps TNS 0.0 ps (0 failing), hold WNS 9.6 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift SS: setup WNS 411.7 ps TNS 0.0 ps (0 failing), hold WNS 25.9 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS
   flat-timing: shift FF: setup WNS 527.1 ps TNS 0.0 ps (0 failing), hold WNS 9.6 ps TNS 0.0 ps (0 failing), 0 unannotated: PASS

=====================================  ======================  ======================
figure                                 ``router_tile_d4``      ``router_d4``
=====================================  ======================  ======================
setup slack, func SS                   +6.44 ps                +1.27 ps
hold slack (worst corner)              +7.43 ps                +5.54 ps (FF)
utilization, SLVT share                63.6%, 14.5%            70.4% of the top's rows, 0.0%
power at the workload, TT              18.23 mW                167.24 mW with the tiles
static IR drop, worse rail             0.58% (4.08 mV)         1.13% (7.91 mV); 1.33% summed at ``u_tile0``
coverage, lines and branches           100%, 99.00%            100%, 99.31%
mutants, all and control               29 of 30, 20 of 20      29 of 30, 19 of 20
=====================================  ======================  ======================

The runs wrote their figures to ``runs/signoff.csv`` (``--record``). In the same clone ``make handoff-d4 -j 4``
then wrote 44 files and passed its 18 read-back checks (13:54 to 13:58), and its manifest gives both levels'
verdicts as OPEN (the manifest also marks the commit dirty, for the figures that the run wrote to
``runs/signoff.csv``). ``make handoff-arcs-d4`` then finished every view and flat session (13:58 to 14:12):

.. code-block:: text

   arcs: view FF rst_n      setup  bound, slack 623.0 ps at u_router/rst_n (required 623.0, arrival 0.0)
   arcs: flat FF rst_n      setup  bound, slack 645.2 ps at u_core_reset_sync.stage1$_DFF_P_/D (required 661.5, arrival 16.2)
   arcs: view FF ring_rst_n setup  bound, slack 636.0 ps at u_router/ring_rst_n (required 636.0, arrival 0.0)
   arcs: flat FF ring_rst_n setup  bound, slack 653.9 ps at u_ring_reset_sync.stage1$_DFF_P_/D (required 663.4, arrival 9.5)

Releases 1.0 and 1.1
--------------------

The closure changes flow scripts that 1.x reads, each change taken only where the derivative's settings ask for
it. In fresh clones of commits b0aa3f3 and c084409 with empty build folders, at three threads, ``make tile-final
tile-gds top``, ``make release-1.0-check``, ``make eco-src`` and the 1.1 ECO of both levels ran, and the 1.1
files were compared with those of the release 1.1 build:

.. code-block:: text

   release-1.0-check: PASS, all 6 files equal the release's
   same d90c4c2f36ee8324 router_tile_eco/final/router_tile.def
   ...
   same ede68aa1b1d3dd7e router_eco/final/router.spef

All 12 of the 1.1 tile's DEF, GDS, netlist, LEF, three Liberty views and SS SPEF and the 1.1 top's DEF, netlist,
GDS and SPEF were equal in both clones.

Not run
-------

- A tree with less insertion delay.
- ``make signoff-d4 RELEASE=1`` (flat timing fails, and the release bars compare with a record run of the same
  commit).
- Flat timing at func FF and in the shift mode on the closure layouts before the release run.
- A 1.x pin order with both links compressed toward the die edges (first 30% and 60% only were tried).
