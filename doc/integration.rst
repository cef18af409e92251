Integration notes
=================

You integrate the router as one hard block, ``router``, about 560 by 320 um, which contains the eight tile
instances. It has 16 flit links, a register ring, two clocks with their resets, and 17 scan chains. The ports
and the register map are specified in Router interface, and the floorplan, clocking and budgets in Router plan.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

==============  ===========================================================================
view            contents
==============  ===========================================================================
GDS             the top with the tile layouts merged in
LEF             abstract of the top: outline, pins, power pins and blockages
Liberty         timing views of the top at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
netlist         the routed netlist of both levels, with scan stitched
SPEF            parasitics of the routed top and tile
SDC             constraints for the ``func`` and ``shift`` modes
==============  ===========================================================================

Pins
----

======================================================  ==========  =========================================
ports                                                   edge        notes
======================================================  ==========  =========================================
``terminal0_`` to ``terminal3_``                        north       270 ps in and out
``local0_`` to ``local6_``                              south       340 ps in and out
``global0_``, ``global1_``                              west        340 ps in and out
``global2_`` to ``global4_``                            east        340 ps in and out
``ring_in_*``, ``ring_out_*``                           west        4 ns in and out, on ``ring_clk``
``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``        west
``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``      west        4 ns in and out in ``shift``
======================================================  ==========  =========================================

Each link's ``link_up`` input and ``ready`` output sit with the other pins of its port. The delays in the table are
the external parts of the cycle that the block's constraints assume, measured from the clock edge at the block's
pins. The link layer's side of each path may take at most that much of the 676 ps cycle, 270 ps for a terminal
bridge and 340 ps for a PHY at the die edge.

Power
-----

The block is fed by microbumps on its own outline, VDD and VSS alternating in a checkerboard at a 50 um pitch.
Bump ``(i, j)`` is centred at ``(25 + 50 i, 25 + 50 j)`` um from the lower left corner of the block and is VDD
where ``i + j`` is even. Only bumps whose 20 um pad lies fully inside the outline are part of the pattern, which
gives 66 bumps, 33 on each rail, on a 560 by 320 um outline. The power pins are the M9 straps under the pads. The
IR analysis of the block assumes exactly this pattern, so a change to the bump map must be checked again against
the specification's limit of 3% of 0.7 V at 1.25 times the peak workload power.

Link layer
----------

The block leaves the link protocol below the flit level to the link layer. For each port the link layer must:

* carry ``ready`` to the partner, so that the partner's ``link_up`` can follow it,
* raise ``link_up`` only while the link is trained and the partner's ``ready`` is high,
* deliver credits and the fall of ``ready`` to the partner in the order in which they were sent, and deliver
  each fall of ``ready``, however short,
* pass flits and credits unchanged, one flit and one credit a cycle at most, synchronous to ``clk``.

Local port ``k`` (0 to 6) must lead to the router whose number is ``(own + 1 + k) mod 8``, where ``own`` is the
router number written into IDENTITY. Routing inside the group depends on this rule, so the package wiring and the
IDENTITY values of the eight routers must agree. Terminal port ``n`` serves terminal ``n`` of the router.

The destination-group table must be consistent for the routes to be free of deadlock. Each entry must name a
global port of this router or the local port towards the router that owns the global link to that group.

Reset and bring-up
------------------

Both resets are asynchronous at the pins and synchronized inside. Hold ``rst_n`` low for at least 48 ns and
``ring_rst_n`` low for at least 32 ns, with both clocks running. They can be released in either order. Then load
the router through the ring:

1. Write IDENTITY with the router's group and router number.
2. Write ``TABLE[g]`` for each group that exists. One write sets the entry in all 16 input units. Leave the
   other entries invalid.
3. If you want to check the load, set TABLE_SELECT, read the entries back and fetch the results.
4. Write CONTROL with the route enable bit set and the route mode (0 for adaptive routing).

``ready`` rises on every port once route enable is set. Each port comes up when its partner is ready too, and
its input then returns 4 D credits (16 at D = 4) over the next 16 cycles or more.

The ring master must space accepted accesses to this stop by at least 8 ring cycles and must retry every word
that comes back busy. A fetch returns the read data register and the access status, whose aborted bit tells you
that a core reset cancelled the last accepted access. Loading IDENTITY, 64 table entries and CONTROL takes 66
accesses, so at least 66 x 8 = 528 ring cycles (4.2 us), plus the ring latency and any retries.

A core reset alone drops ``ready`` on all ports and clears IDENTITY, the tables, CONTROL and the counters, so
repeat the load after it. The partners see their ``link_up`` fall and close their side of each link. A ring reset
alone leaves the router routing with its tables. Only the stop is cleared, so fetch the access status and repeat
any access whose answer was lost.

The tables can be rewritten during traffic. A head flit that reads an entry in the cycle of its write uses the
old entry, and later ones use the new entry.

Clocks
------

=============  ==========  ============  =============================================================
clock          ``func``    ``shift``     notes
=============  ==========  ============  =============================================================
``clk``        676 ps      10 ns         core, both levels
``ring_clk``   8 ns        10 ns         ring stop only, asynchronous to ``clk``
=============  ==========  ============  =============================================================

The two clocks need no phase or frequency relation. The fixed spacing of 8 ring cycles assumes that one ring cycle
lasts at least 11 ``clk`` cycles, as it does at the nominal periods. If you slow ``clk`` further, for example on a
tester, words 8 ring cycles apart can come back busy and must be retried. In ``shift`` both clocks run at 10 ns
with ``scan_en`` high. ``scan_en`` must be low in functional operation.

Scan
----

The block has 17 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 run on ``clk``, each through four
tile chains and part of the top's flops, about 9,500 flops each at D = 4. Chain 16 holds the ``ring_clk`` flops
and is short. Every flop is a scan flop, and the clock gates pass the clock while ``scan_en`` is high.

Layers
------

The tiles use M1 to M6. The top routes signals on M1 to M7, and M8 and M9 carry only power. Keep other chip-level
routing off the block, because its M8 and M9 layers carry the power grid and the bumps.
