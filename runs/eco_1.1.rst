Release 1.1 functional ECO
==========================

Release 1.1 changes how each input unit draws its Valiant intermediate group (Router interface, section
Intermediate group draw): a feedback polynomial for each router number, the own group added into each step and
a flip of bit 15 at the step's fixed point. The frozen 1.0 RTL, bench and flow stay as they are. The RTL change
is ``eco/rtl_draw_identity.patch`` (``lfsr.sv`` and ``input_unit.sv``), the bench change
``eco/tb_draw_identity.patch``, and ``make eco-src`` applies both to a copy in ``build/eco/src``.

How the ECO is made
-------------------

1. Synthesis of the patched RTL with the 1.0 script and constraints (``build/router_tile_eco/synth``).
2. ``scripts/eco_cones.py`` copies the fan-in cone of each register that ``eco/tile_registers.txt`` lists (the
   32 generator bits) from the new netlist into the signed-off tile's netlist. Register and port names match
   between the two, gate and net names do not. A net of the layout is reused where the new netlist has a net
   with the same values on 2,048 random patterns of the registers and ports; the equivalence checks prove
   every reuse. Gates of the layout that fed only the replaced cones are swept.
3. ``flow/router_tile/functional_eco.tcl`` reads the signed-off routed database, applies the edits, places each
   new cell at the centre of its placed neighbours and legalizes with every signed-off cell locked, routes the
   touched nets incrementally, times the result on extracted wires, repairs with the signed-off cells held and
   zero margins, routes again, and fills.
4. The 1.0 final stage writes the tile's views and GDS from that database, one corner a session.
5. The top is the 1.0 database, timed on the new tile's views (``flow/router/final.tcl``), and its GDS is
   merged with ``flow/lib/gds_merge.py``, which keeps each kit cell once under its own name.

The change
----------

=====================================  ==================================================================
figure                                 value
=====================================  ==================================================================
registers with a new cone              32 (``u_input0`` and ``u_input1``, ``u_lfsr.value[15:0]``)
gates copied from the new netlist      107, and 2 repair buffers (109 cells added)
layout nets reused                     33
gates swept                            44 (listed under ``[frozen] except``)
nets routed again                      179 in the first round, 94 in the second (252 by sign-off's count)
cells moved or resized                 0 of the signed-off cells
tile abstract (LEF)                    unchanged, byte for byte
top DEF and netlist                    unchanged, byte for byte
=====================================  ==================================================================

Timing before and after
-----------------------

Figures of the flow's final reports at SS on extracted wires, and of sign-off. The 1.0 figures come from the
1.0 build rebuilt in the same folder, which gave the signed-off DEF and GDS of both levels byte for byte.

=============================  ===========  ===========  ==============================================
figure                         1.0          1.1          note
=============================  ===========  ===========  ==============================================
tile flow, setup SS            +9.2 ps      +3.4 ps      1.1 worst: draw table read, ``value[1]`` to
                                                         ``draw_entry[1]``, whose start drives the new
                                                         compare too
tile flow, hold FF             +9.8 ps      +9.8 ps
tile sign-off, setup           +12.3 ps     +11.3 ps     whole runs: 1.0 run 10, 1.1 ``make eco-signoff``
tile sign-off, hold            +9.6 ps      +9.6 ps
top flow, setup SS             +10.6 ps     +10.8 ps
top flow, hold                 +8.3 ps      +8.3 ps
top sign-off, setup            +13.3 ps     +13.1 ps     whole runs: 1.0 run 8, 1.1 ``make eco-signoff``
top sign-off, hold             +8.1 ps      +8.1 ps
flat timing, func SS setup     +7.4 ps      +4.4 ps      ``make flat-timing`` on the ECO layouts
flat timing, func FF hold      +8.3 ps      +8.3 ps
tile power, TT workload        16.9 mW      17.1 mW
tile static IR drop            0.50%        0.48%
=============================  ===========  ===========  ==============================================

What failed on the way
----------------------

- The first form of the rule cleared the table's draw entry on a restart. Its cone copy took the whole 64-entry
  read multiplexer (657 gates added, 498 swept), because synthesis had merged the clear into it. Writing the
  1.0 read as a kept net of its own cut that to 78 gates. The rule was then changed after its design review
  (doc/design_review.rst, third table), and the entry needs no clear.
- A second compare that would have taken the fixed point into one cycle of 65,536 values missed the clock by
  154 ps at SS after the ECO's repair (own_router through the feedback decode, the step and the compare into
  ``value[15]``). It was dropped, and Router interface lists the six identities for which a write can join two
  ports.
- With the 1.0 tile flow's repair margins (setup 12 ps, hold 5 ps) the ECO padded 40 paths of the 1.0 layout.
  One buffer on the ``link0_in_flit[15]`` input grew that pin's setup arc in the tile's view by 27 ps, and the
  top then missed setup by 16.2 ps on ``local6_in_flit[15]`` into tile 7. The ECO now repairs at zero margin
  (just under it for hold), with the signed-off cells held, and the arcs of the tile's view move by 6.7 ps at
  most.
- An equivalence run of the ECO layouts that overrode the flow's ``TILE_RTL`` made make rebuild the 1.0 tile
  from the patched RTL in the same build folder. The equivalence jobs now take their RTL from variables of their
  own, and the 1.0 build was rebuilt from the committed sources and compared with the signed-off hashes.

Sign-off
--------

One ``make eco-signoff THREADS=8`` run from a fresh clone of commit 0671274 with an empty build folder (20:05
to 21:54 on 2026-12-24) passed every step: the 1.0 databases (equal to the signed-off ones byte for byte), the
ECO, ``router_tile_eco`` SIGNOFF PASS (28 checks) and ``router_eco`` SIGNOFF PASS (30 checks), the patched
bench, ``make lfsr-check``, the four-state run, flat timing, the floorplan and scan targets, the scan shifts,
equivalence, ``make eco-top-unchanged`` and the IR sums and maps. The sign-off records of each level hold the
report lines.

Gate-level simulation of the ECO netlist runs inside sign-off only.

Release runs
------------

Release 1.1 is commit 1555272 (tag ``v1.1``). It adds to the commit of the run above only records, the README
and the top configuration's goals of no cell added, removed or resized. ``make eco-signoff RELEASE=1 THREADS=8``
ran from a fresh clone of commit 3e1d29e with an empty build folder, from 22:39 on 2026-12-24 to 00:24 on
2026-12-25 (105 minutes), and passes ``--release`` to both sign-off runs. The clone was brought to commit
1555272 while the tile's sign-off ran, before the top's sign-off started; that commit changes only
``signoff/router_eco.toml``, so no stage was redone. Every step passed:

.. code-block:: text

   signoff: flow-1.0               PASS make tile-final tile-gds top (7 min)
   signoff: eco-source             PASS make eco-src (7 min)
   signoff: eco-tile               PASS make tile-eco-final tile-eco-gds (8 min)
   signoff: eco-top                PASS make top-eco-final top-eco-gds (9 min)
   signoff: eco-top-unchanged      PASS make eco-top-unchanged (9 min)
   signoff: eco-bench              PASS make eco-bench (10 min)
   signoff: lfsr-check             PASS make lfsr-check (11 min)
   signoff: xcheck                 PASS make xcheck ... (11 min)
   signoff: signoff-router_tile_eco PASS SIGNOFF PASS router_tile_eco: 29 passed; not applicable: macros,
                                   antenna, rebuilt, levels, faults (44 min)
   signoff: flat-timing            PASS make flat-timing ... (77 min)
   signoff: checks                 PASS make checks ...
   signoff: scan                   PASS make scan ...
   signoff: equiv                  PASS make equiv ...
   signoff: signoff-router_eco     PASS SIGNOFF PASS router_eco: 31 passed; not applicable: antenna, rebuilt,
                                   faults (105 min)
   signoff: ir-sum                 PASS make ir-sum ... (105 min)
   signoff: ir-maps                PASS make ir-maps ... (105 min)
   signoff: commit 1555272d303a650079e5617361b51d9af3e640f9
   signoff: every step passed in 105 min

The record check of each run compared its figures with runs/signoff.csv and passed. The figures equal those of
the run above: tile setup +11.3 ps, hold +9.6 ps, 109 cells added, 44 removed, 252 nets routed again, 17.1 mW,
IR 0.48%; top setup +13.1 ps, hold +8.1 ps, 156.6 mW, IR 1.03%, mutants 29 of 30 and 19 of 20. The top's new
goals read:

.. code-block:: text

   goals pass: bench_flits_per_cycle 12.322 (at least 11), bench_latency_cycles 9 (at most 10),
               die_area_um2 1.7664e+05 (at most 1.767e+05), cells_added 0 (at most 0),
               cells_removed 0 (at most 0), cells_resized 0 (at most 0)
   frozen pass: ports 0 changes, netlist 0 changes, logic 0 changes

``make handoff -j 4`` then ran in the same clone (00:30 to 00:33, 44 files, 18 checks pass), and ``make
handoff-arcs`` compared the 1.1 top's view with flat timing of the 1.1 layouts (00:33 to 00:42, section
Release 1.1 of the run record Hand-off views).
