Derivative: depth range and links between depths
================================================

The derivative is release 1.1's function at a chosen ``BUFFER_DEPTH`` (Router plan, section Derivative at D = 4).
These runs take its sources in ``build/d4/src`` to both ends of the accepted range, D = 2 and D = 5, and put its
router at D = 4 and at D = 3 against far ends of the other depth on the global links. The first runs were made
on 2026-12-25 in the work tree at commit 450f850 with ``tools/depths.mk``, ``d4/tb_link_depth.patch`` and the two
new inputs of ``tests/cases/``, in a build folder of their own, with three threads. The runs were made again on the
same day with ``d4/rtl_credit_assertion.patch`` (below), which gave the same figures.

Depth range
-----------

``make depth-range`` builds the bench at ``ROUTER_BUFFER_DEPTH=2`` and ``ROUTER_BUFFER_DEPTH=5``, runs the
twelve runs at each depth and holds the workload's figure to its target. The specification asks for 11 flits a
cycle at D = 4 and 8 at D = 2. D = 5 is held to the figure of D = 4, since the specification gives none for it.

.. code-block:: text

   depth-range: the twelve bench runs on .../d4/src at D = 2
   workload         pass    7.3 s  FIGURE window_start_ns 3362.4 FIGURE window_end_ns 3700.4 FIGURE flits_per_cycle 9.780
   ...
   all runs: 61.604457807 s, 0 failed
   depth-range: the twelve bench runs on .../d4/src at D = 5
   ...
   all runs: 77.555500697 s, 0 failed
   depth-range: D = 2, workload 9.780 flits a cycle, target at least 8: met
   depth-range: D = 5, workload 13.906 flits a cycle, target at least 11: met
   depth-range: PASS at D = 2 and D = 5

==============  =============  =============  =========================================
run             D = 2          D = 5          D = 4 (``make d4-bench``, run record
                                              Derivative at D = 4)
==============  =============  =============  =========================================
workload        pass, 7.3 s    pass, 8.0 s    pass
latency         pass, 1.3 s    pass, 1.3 s    pass, 9 cycles
core_reset      pass, 3.0 s    pass, 3.4 s    pass
ring_reset      pass, 2.5 s    pass, 3.2 s    pass
reset_min       pass, 3.8 s    pass, 4.3 s    pass
ring_handshake  pass, 3.4 s    pass, 3.6 s    pass
link_drop       pass, 3.6 s    pass, 4.0 s    pass
tables          pass, 8.6 s    pass, 9.3 s    pass
ring            pass, 3.9 s    pass, 5.0 s    pass
par             pass, 16.8 s   pass, 27.6 s   pass
contention      pass, 1.7 s    pass, 1.9 s    pass
link_up         pass, 1.9 s    pass, 2.3 s    pass
flits a cycle   9.780          13.906         13.598
target          at least 8     at least 11    at least 11
==============  =============  =============  =========================================

The same figures came from an earlier run of the same sources without the new bench patch, and the twelve logs
at D = 4 with and without the patch are equal line for line, apart from the source line of the bench's finish.

Links between depths
--------------------

The bench models each link's far end: a receiver that returns credits for its own buffer, and a sender that
keeps a credit count and sends only on a lane that holds one. ``d4/tb_link_depth.patch`` gives the far ends on
the chosen links a depth of their own, by the plusargs ``+far_depth=N`` and ``+far_ports=MASK`` (hexadecimal,
the five global ports by default). It follows Router interface, sections Port state and Credits:

- the router's input returns at most D credits a lane that no flit has used, which the far end takes up to its
  own depth, dropping the rest as a saturating count does;
- the far receiver returns its own depth of credits, and every flit must arrive on a credit and fit in the far
  lane;
- after draining, each far sender holds the smaller of the two depths on every lane.

Without the plusargs every run behaves as before. The new ``link_depth`` run, which is not one of the twelve,
checks the first credits of each lane at link-up (exactly ``4 * (D - far depth)`` dropped where the far end is
shallower), sends 40 single heads with no other traffic, fills the far lanes at full injection with far
receivers that free their lanes up to 16 cycles late, and then drops and raises each mixed link in traffic, so
that both counts start over. It checks that a lane held as many flits as the router had credits for, and the
scoreboard checks that every packet arrived whole. ``make link-depth`` runs it in two cases. The first runs printed, for global0 (the patch of the next section
was not yet in):

.. code-block:: text

   link-depth: link_depth run on .../d4/src at D = 4, far ends of depth 3 on the global links
     global0: far end holds 3 credits a lane, 4 credits beyond its lanes dropped
     heads to the groups behind the mixed links with no other traffic: 6 of 40 took a Valiant route
     global0: far lanes of 3 flits held at most 3
     global0: 8 credits beyond the far lanes dropped in all, far lanes held at most 3
   link-depth: D = 4, far ends of depth 3: pass    4.3 s
   link-depth: link_depth run on .../d4/src at D = 3, far ends of depth 4 on the global links
     global0: far end holds 3 credits a lane, 0 credits beyond its lanes dropped
     heads to the groups behind the mixed links with no other traffic: 0 of 40 took a Valiant route
     global1: 0 credits beyond the far lanes dropped in all, far lanes held at most 4
   link-depth: D = 3, far ends of depth 4: pass    4.9 s
   link-depth: PASS, no flit lost or overrun and every credit count within its lane

The other global ports print the same lines, except that ``global0`` held at most 3 flits in its far lanes of
4 where the others held 4.

=========================================  ===================  ===================
figure (seed 1)                            D = 4, far ends 3    D = 3, far ends 4
=========================================  ===================  ===================
credits a far sender holds on a lane       3                    3
credits dropped at the first link-up       4 a port             0
most flits in one far lane                 3                    3 to 4
single heads that took a Valiant route     6 of 40              0 of 40
RTL assertion ``no_credit_beyond_depth``   never                40 times (1.1's RTL), none
                                                                (derivative's patch)
packets delivered of those offered         3,171 of 3,226       3,150 of 3,205
=========================================  ===================  ===================

The packets that were not delivered were cut by the link drops and are allowed by the scoreboard.

In the first runs the router at D = 3 was release 1.1's RTL, since the derivative's patches then changed only the
bench. Facing far ends of depth 4 it receives four credits a lane. Its output's count saturates at 3 and drops
the fourth, as Router interface, section Credits, states, and the assertion ``no_credit_beyond_depth`` of the
output unit fired on each dropped credit: first in cycle 1797 (1215.110 ns) in ``u_tile0.u_output0`` (global0),
lane 1, at the first link-up, and then twice on each of the 20 lanes of the five global outputs, once at each
link-up, 40 times in all. With the simulator told to go on past the assertion, every check of the bench passed.
A lane can still hold four flits of the D = 3 router in the far buffer, where the router sent on an early credit
before its count saturated, and that is within the far lane. The function therefore handles the case, and the
assertion only reported it.

The derivative's patch ``d4/rtl_credit_assertion.patch`` therefore turns that assertion into a cover of the
dropped credit, with this run as its reason. The assertions ``credit_within_depth`` and ``send_with_credit``
still guard the count. The patch changes assertion code only: the tile synthesized from the patched sources gave
a netlist equal byte for byte to the one without it. ``make link-depth`` now fails on any assertion in either
case, and with the patch neither case fires one:

.. code-block:: text

   link-depth: D = 4, far ends of depth 3: pass    5.5 s
   link-depth: D = 3, far ends of depth 4: pass    5.1 s
   link-depth: PASS, no flit lost or overrun and every credit count within its lane

Release 1.x keeps its RTL, so a simulation of a 1.x router facing a deeper partner still reports the
assertion (Router integration notes, section Links between depths).

The derivative facing depth 3 holds 12 of its 16 credits with no traffic, so by Router interface, section
Congestion, its credit level reads ``2 * (16 - 12) / 4 = 2`` on those global ports. In route mode 0 a head whose
minimal port is such a port takes the Valiant route whenever the Valiant port reads 0. With no other traffic, 6,
2 and 5 of 40 single heads did so at seeds 1, 2 and 3, and none at the same seeds with far ends of depth 4
(a copy of the bench that counted the global ports as mixed at equal depth). The workload run with far ends of
depth 3 on the global links gave 13.750 flits a cycle against 13.598, but the bench's far receivers free a lane
at once, so this says nothing about a real round trip.

Bad inputs
----------

``make depth-range-selftest`` gives the judge ``tests/cases/depth_workload_slow.log``, a workload log at D = 2
that passes its own run but reports 7.412 flits a cycle:

.. code-block:: text

   depth-range: D = 2, workload 7.412 flits a cycle, target at least 8: MISSED
   depth-range-selftest: PASS, the slow workload fails its target

``make link-depth-selftest`` applies ``tests/cases/link_credit_preset.patch`` to a copy of the derivative's RTL.
Its output units start every credit count at their own depth, as if the far end were as deep. The D = 4 case
with far ends of depth 3 fails in the first cycles of full traffic, and the bench stops at its error limit:

.. code-block:: text

   link-depth-selftest: caught, 30 overruns, first:
   ERROR cycle 2820: global3: flit on vc 0 overruns the far lane of 3 flits
   link-depth-selftest: PASS, the preset counts overrun the far lanes

The single heads did not catch the preset counts, because one flit never uses the fourth credit.

Wall time
---------

=========================  ===========  ===============================================
target                     measured     what it runs
=========================  ===========  ===============================================
``depth-range``            2 min 52 s   two builds of a few seconds, 12 runs at each depth
``depth-range-selftest``   under 1 s    the judge on one log
``link-depth``             11 s         two builds and two ``link_depth`` runs of about 5 s
``link-depth-selftest``    8 s          one build and one run on the mutant copy
=========================  ===========  ===============================================

``make identity-cycle`` on the patched sources also passed (20 of 20 writes at both depths).

Not run
-------

- Sign-off's bench, coverage and mutant checks of ``router_tile_d4`` and ``router_d4`` with the patched bench.
  Only the equality of the twelve logs at D = 4 and one build and two runs in the open simulator that sign-off
  uses show that the patch leaves them as they were.
- The ``link_depth`` run at seeds other than 1 in the targets (seeds 2 and 3 passed by hand in both cases),
  far ends on the terminal and local links (one workload run with every far end at depth 3 passed, 14.016 flits
  a cycle), and far ends at D = 2 or D = 5.
- A second router's RTL, a netlist or a link layer as the far end. The far ends are the bench's models.
- The routing effect of a shallower partner under load, and any throughput figure with a real credit round trip.
