Sign-off from a fresh clone
===========================

``make signoff THREADS=8`` ran from a fresh clone of commit 021d1ae with an empty build folder (a link to a
folder under /var/cache), from 07:56 to 09:21 on 2026-12-24 (84 minutes on 15 cores). It builds the tile to
GDS, signs it off whole while the top is built on the tile's final views, signs the top off whole while the
own checks run beside it, and sums both levels' IR drops last. Every step passed.

.. code-block:: text

   signoff: flow-tile              PASS make tile-final tile-gds tile-picture (1 min)
   signoff: flow-top               PASS make top (6 min)
   signoff: signoff-router_tile    PASS SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults, record (34 min)
   signoff: flat-timing            PASS make flat-timing (59 min)
   signoff: checks                 PASS make checks (60 min)
   signoff: scan                   PASS make scan (61 min)
   signoff: equiv                  PASS make equiv (61 min)
   signoff: xcheck                 PASS make xcheck (61 min)
   signoff: signoff-router         PASS SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna,
                                   rebuilt, faults, record (84 min)
   signoff: ir-sum                 PASS make ir-sum (84 min)
   signoff: ir-maps                PASS make ir-maps (84 min)
   signoff: commit 021d1ae8a6429978d8019686a615d2bb8ced6733
   signoff: every step passed in 84 min

The two sign-off runs are tile sign-off run 10 and top sign-off run 8, and they wrote the figures in
runs/signoff.csv (``--record``). The tile's DEF and GDS (SHA-256 10b3e588...) are byte-identical to those of
tile run 9, and its figures equal run 9's. The top's final report in the flow read +10.62 ps setup and
+8.31 ps hold, as the scratch ECO P did (Top scan, clock tree and routing).

=======================================  ============================  ===================================
figure                                   tile (run 10)                 top (run 8)
=======================================  ============================  ===================================
setup slack, func SS                     +12.3 ps (``row_in6_flit``)   +13.3 ps (``local0_link_up`` into
                                                                       tile 4)
hold slack                               +9.6 ps (FF, a scan link)     +8.1 ps (FF, ``ring_in_data[39]``
                                                                       to the ring stop)
worst slew (limit 0.32 ns)               0.238 ns                      0.301 ns
power at the workload, TT                16.90 mW                      155.16 mW with the eight tiles
static IR drop, worse rail               0.496 % (limit 0.8)           1.022 % (limit 1.6)
mutants caught                           28 of 30, control 20 of 20    27 of 30, control 19 of 20
die                                      14,113 um2 (at most 14,114)   176,638 um2 (at most 176,700)
=======================================  ============================  ===================================

Own checks on the same layouts:

==================  =================================================================================
check               result
==================  =================================================================================
``flat-timing``     PASS in all four runs: func SS setup +7.4 ps, hold +25.1 ps; func FF setup
                    +137.9 ps, hold +8.3 ps; shift SS setup +441.2 ps, shift FF hold +8.3 ps
``checks``          35 floorplan and scan targets pass (channels 11.74 um, tile utilization 63.2%,
                    SLVT share 20.0% in the tile and 0.0% in the top)
``scan``            all 8 tile chains and all 17 top chains shift with 0 wrong bits
``equiv``           both routed netlists equivalent to the RTL (the top with its tiles as boxes at
                    their pins)
``xcheck``          the four-state run from reset passes (1392 flits delivered, 1019 cycles checked)
``ir-sum``          at most 10.10 mV (1.44%) on VDD at ``u_tile1`` and 9.95 mV (1.42%) on VSS at
                    ``u_tile1``, against 16.8 mV (2.4%)
``ir-maps``         maps of both rails written
==================  =================================================================================

Not run by ``make signoff``: ``make gate``, the selftests of the own checks, the protocol models and
``make throughput``, which CI or their own records cover.

Release runs
------------

The clone was then brought to commit 04a8017 (records, documents and the hand-off scripts; no input of a
stage changed, so no stage was redone), and ``signoff run --release -j 8`` ran at each level with its own
``--out``, the tile first:

.. code-block:: text

   SIGNOFF PASS router_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile ran from 09:36 to 10:14 and the top from 10:14 to 11:13, beside ``make handoff`` and, for the top,
``make ci`` in another clone. The record check compared the figures of each with runs/signoff.csv and passed.
Commit 04a8017 is tagged ``v1.0``. ``make ci THREADS=8`` in a fresh clone of commit 0febec0 with an empty
build folder then passed all 14 steps (10:29 to 11:00).

Release 1.0 rebuilt after release 1.1
-------------------------------------

``make signoff RELEASE=1 THREADS=8`` ran in the release 1.1 clone, brought to commit 8c0af8b, from 00:43 to
02:14 on 2026-12-25 (91 minutes), right after that clone's ``make eco-signoff RELEASE=1`` and ``make handoff``.
The 1.0 stages built there by ``make eco-signoff`` were not redone, and ``make release-1.0-check`` found the 1.0
layouts and netlists equal to the release's hashes. Both 1.0 configurations passed with the release bars, each
record check equal to the committed record, and every own check passed:

.. code-block:: text

   signoff: release-1.0            PASS make release-1.0-check (0 min)
   signoff: signoff-router_tile    PASS SIGNOFF PASS router_tile: 28 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults (36 min)
   signoff: flat-timing            PASS make flat-timing (66 min)
   signoff: checks                 PASS make checks (67 min)
   signoff: scan                   PASS make scan (68 min)
   signoff: equiv                  PASS make equiv (69 min)
   signoff: xcheck                 PASS make xcheck (69 min)
   signoff: signoff-router         PASS SIGNOFF PASS router: 30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults (91 min)
   signoff: ir-sum                 PASS make ir-sum (91 min)
   signoff: ir-maps                PASS make ir-maps (91 min)
   signoff: every step passed in 91 min

The figures equal those of runs 10 and 8: tile setup +12.3 ps, hold +9.6 ps, 16.9 mW, IR 0.496%; top setup
+13.3 ps, hold +8.1 ps, 155.16 mW, IR 1.022%.
