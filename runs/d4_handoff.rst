Hand-off views of the derivative at D = 4
=========================================

These runs built the derivative's hand-off views, compared the top's view with flat timing at its reset and
ring pins for the first time, and measured the SDC files' reference pins, which are chosen at SS, against the
mean clock arrival at TT and FF. They ran on 2026-12-25 from 07:28 to 09:15 UTC, at commit 450f850 (the release 1.1 run at cacaf81)
with the trial change of the hand-off scripts below in the work tree, three threads at most. Every output went to a scratch
folder (``$SCRATCH`` below), and the layouts and sign-off folders were only read.

Views
-----

``make handoff-d4`` writes into ``build/d4/handoff``, so its sub-make was run with the same variables and
output folders of its own:

.. code-block:: text

   make -j 3 handoff BUILD=$SCRATCH/build HANDOFF=$SCRATCH/d4/handoff HANDOFF_WORK=$SCRATCH/d4/handoff_work \
     HANDOFF_RELEASE=derivative-d4 HANDOFF_TILE_FINAL=build/d4/router_tile/final \
     HANDOFF_TOP_FINAL=build/d4/router/final \
     HANDOFF_TILE_SIGNOFF=$D4_CLONE/signoff/router_tile_d4 HANDOFF_TOP_SIGNOFF=$D4_CLONE/signoff/router_d4

``$D4_CLONE`` is the build folder of the clone in which ``make signoff-d4`` ran. The run took 231 s, wrote 44
files and passed all 18 read-back checks. Apart from ``ir/ir_maps.rst``, whose header names the input
folders, every file has the hash of the earlier ``make handoff-d4`` run in that clone, and the tile's and
top's GDS equal those that their sign-off reports list:

.. code-block:: text

   views: rst_n takes 45.6 ps to u_core_reset_sync.stage1$_DFF_P_/D at SS, so 630.4 ps of its bound are left
   views: ring_rst_n takes 38.2 ps to u_ring_reset_sync.stage1$_DFF_P_/D at SS, so 637.8 ps of its bound are left
   manifest: router_tile sign-off: PASS, signoff 1.6d, report of 2026-12-25 05:23:34
   manifest: router sign-off: FAIL, signoff 1.6d, report of 2026-12-25 06:24:46
   manifest: wrote .../d4/handoff/MANIFEST.rst, 44 files, 18 checks, commit 450f850...

Arcs against flat timing
------------------------

``make handoff-arcs-d4`` (new, in ``scripts/d4.mk``) runs ``make handoff-arcs`` on the derivative's views and
layouts. ``D4_HANDOFF`` and ``D4_HANDOFF_WORK`` point it at views built elsewhere:

.. code-block:: text

   make handoff-arcs-d4 THREADS=2 BUILD=$SCRATCH/build D4_BUILD=$D4_CLONE/d4 \
     D4_HANDOFF=$SCRATCH/d4/handoff D4_HANDOFF_WORK=$SCRATCH/d4/handoff_work

The first run read its layouts from ``build/d4``. Both final stages there were written again while it ran (the
tile's at 07:35, the top's at 07:44, by a closure build of the derivative), so its FF flat session read a
newer tile netlist and extraction than the views. The run was repeated on the signed-off layouts of
``$D4_CLONE/d4``, whose files have the same hashes as those from which the views were built. It took 1,032 s
and finished every session. Both runs gave the same figures, which agree with the view within 0.8 ps:

==============================  ================================  ===========  ===========  ===========  ===========
arc                             figure                            view, SS     flat, SS     view, FF     flat, FF
==============================  ================================  ===========  ===========  ===========  ===========
``rst_n`` to ``clk``            setup, hold time at the pin       no check     -407.7,      no check     -243.1,
                                                                               501.5 ps                  300.6 ps
                                chip's share of the 676 ps bound  630 ps       630.4 ps     630 ps       648.7 ps
``ring_rst_n`` to ``ring_clk``  setup, hold time at the pin       no check     -19.1,       no check     -15.1,
                                                                               57.4 ps                   40.0 ps
                                chip's share of the 676 ps bound  637 ps       637.8 ps     637 ps       654.4 ps
``ring_in_*`` to ``ring_clk``   setup time, worst bit             423.1 ps     422.9 ps     227.4 ps     227.2 ps
                                hold time, worst bit              22.2 ps      21.4 ps      21.1 ps      20.5 ps
``ring_clk`` to ``ring_out_*``  clock to output, latest           222.8 ps     222.5 ps     120.1 ps     119.9 ps
                                clock to output, earliest         188.9 ps     188.9 ps     103.5 ps     103.5 ps
==============================  ================================  ===========  ===========  ===========  ===========

The bounds of ``router.chip.sdc`` (630 and 637 ps) are at most what the block leaves at SS, and the view is
the pessimistic side of every arc that differs (0.8 ps at most, the ring inputs' hold time). No check failed.
As for release 1.1, the view sessions warn that ``u_router/rst_n`` and ``u_router/ring_rst_n`` are not valid
endpoints when they read ``router.chip.sdc``. OpenSTA still applies the bound (``bound, slack 630.0 ps``), but
a chip-level tool that drops such a ``set_max_delay`` was not tried.

Reference pins at each corner
-----------------------------

``flow/handoff/sdc.tcl`` read the routed netlist with the SS SPEF alone, so the sign-off procedures that the
constraints source (``at_mean_arrival``) took the register nearest the mean at SS. Sign-off reads the same
constraints once for each corner and so chooses again at TT and FF. A session of its own read each level's
hand-off views at SS, TT and FF together and measured the SS pins against each corner's mean:

=================  =================================================================  ========  ========  ========
level and clock    pin chosen at SS                                                   SS        TT        FF
=================  =================================================================  ========  ========  ========
tile, ``clk``      ``u_input0.g_vc[3].u_fifo.g_entry[3].entry_data[63]$_DFF_P_/CLK``  +0.00 ps  -0.57 ps  -0.88 ps
top, ``clk``       ``g_column[4].g_channel[3].u_column.out_data[31]$_DFF_P_/CLK``     +0.00 ps  +1.69 ps  +2.49 ps
top, ``ring_clk``  ``u_ring_stop.ring_out_data[19]$_DFF_P_/CLK``                      +0.00 ps  +0.00 ps  -0.01 ps
=================  =================================================================  ========  ========  ========

Sign-off's window for port registers is 5% of the period at each corner (33.8 ps for ``clk`` in the functional
mode, ``port_skew/func/FF/clk ... (at most 0.0338)``), so the SS choice holds at FF with 31 ps to spare, and the
hand-off scripts keep it.

A trial change of the sessions read all three corners together, so that ``at_mean_arrival`` took the register
nearest the mean at all of them at once. Each pin it chose lay within 0.12 ps of the mean at every corner:

.. code-block:: text

   sdc: clk reference pin against the mean clock arrival: SS +0.00 ps (mean 275.1 ps), TT +0.04 ps (mean 201.5 ps), FF -0.03 ps (mean 160.3 ps)
   sdc: clk reference pin against the mean clock arrival: SS +0.06 ps (mean 506.4 ps), TT +0.01 ps (mean 376.0 ps), FF -0.08 ps (mean 302.2 ps)

With it ``make handoff`` on the derivative wrote 44 files and passed all 18 checks in 409 s, and only the four
SDC files changed, only in their ``-reference_pin`` names. The tile's sessions took 209 to 249 s and up to 3.6 GB
(75 to 84 s and 1.6 GB at SS alone), the top's 122 s and 2.9 GB (45 s and 1.4 GB). On release 1.1's build the
same change rewrote the reference pins of all four SDC files of the release. It was not kept: it gains at most
2.5 ps against a window of 33.8 ps, and releases 1.0 and 1.1 keep the files that they were released with.

==========================  ======================  ======================  =======================
worst setup slack at SS     SS pin                  pin of all corners      same file, SS alone
==========================  ======================  ======================  =======================
tile, func                  +3.1 ps                 +4.3 ps
top, func                   +1.5 ps                 +0.8 ps                 +0.77 ps
==========================  ======================  ======================  =======================

The slack is only a record of the reading. It moves by up to 1.2 ps with the reference pin, more than the
pins' distance from the mean, because the common part of the reference pin's and the capturing register's
clock paths is credited.

Against sign-off's own extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing runs list every register's clock arrival (their ``sink`` lines). Against those lists:

===================  ==========================  ==============================  ==============================
level and clock      sign-off's mean, SS and FF  SS pin: SS, TT, FF              pin of all corners: SS, TT, FF
===================  ==========================  ==============================  ==============================
tile, ``clk``        272.7, 159.7 ps             -0.23, -0.80, -1.10 ps          +0.06, +0.19, +0.18 ps
top, ``clk``         520.3, 314.4 ps             -3.40, -1.45, -0.44 ps          -3.69, -3.30, -3.11 ps
top, ``ring_clk``    81.0, 47.8 ps               +0.15, +0.12, +0.12 ps          the same pin
===================  ==========================  ==============================  ==============================

The top's clock arrives 12 to 14 ps later on sign-off's extraction than on the hand-off SPEF, and the
registers' order about the mean differs by a few ps, so at the top neither choice follows sign-off's closely.
Both stay within 3.7 ps of its mean.

These figures come from the layouts of the derivative's first sign-off, whose final stages extracted with the
router's own extraction. The derivative's final stages now extract as sign-off does (run record Derivative at
D = 4, section Closure), so its hand-off SPEF is sign-off's extraction.

Repaired layouts
----------------

After the whole run of commit 1bebb0a signed off both levels of the repaired derivative (run record Derivative
at D = 4: link port and output VC repairs, section Whole run of 1bebb0a), ``make handoff-d4 THREADS=8`` ran in
the same clone from 16:31 to 16:59 on 2026-12-26. It wrote 44 files and passed all 18 read-back checks, and the
manifest gives both levels' verdicts:

.. code-block:: text

   views: rst_n takes 55.7 ps to u_core_reset_sync.stage1$_DFF_P_/D at SS, so 620.3 ps of its bound are left
   views: ring_rst_n takes 38.4 ps to u_ring_reset_sync.stage1$_DFF_P_/D at SS, so 637.6 ps of its bound are left
   manifest: router_tile sign-off: PASS, signoff 1.6d, report of 2026-12-26 14:08:51
   manifest: router sign-off: PASS, signoff 1.6d, report of 2026-12-26 16:28:11
   manifest: wrote build/d4/handoff/MANIFEST.rst, 44 files, 18 checks, commit 1bebb0ac583d... dirty

The commit reads as dirty because the run's ``--record`` had written its figures into the clone's
``runs/signoff.csv``, as committed later. On the repaired top, ``rst_n`` reaches its synchronizer 10.1 ps later
than on the earlier layouts, so ``router.chip.sdc`` now bounds the chip's path to ``rst_n`` by 620 ps (630 ps
before) and to ``ring_rst_n`` by 637 ps, as before.

``make handoff-arcs-d4 THREADS=4`` started in the clone at 17:00 and finished its view sessions and the flat
session at SS. It was stopped at 17:25, with the flat session at FF still running, and gave no verdict, so the
arcs of the repaired views are not compared with flat timing.

Layouts on the 136.08 um tile
-----------------------------

The layouts of the whole run of commit 3cafd7d (run record Derivative at D = 4: tile outline after the repairs)
were handed off in that run's clone while its sign-off ran: ``make handoff-views handoff-checks`` with the
variables of ``make handoff-d4`` (21:11 to 21:27 on 2026-12-26) wrote the views and passed all 18 read-back checks,
and ``make handoff-arcs-d4 THREADS=4`` (21:27 to 22:08) finished every view and flat session. ``router.chip.sdc``
now bounds the chip's path to ``rst_n`` by 618 ps and to ``ring_rst_n`` by 637 ps:

.. code-block:: text

   check: rst_n bounded to 618.0 ps by the chip constraints, with no check in the view
   check: ring_rst_n bounded to 637.0 ps by the chip constraints, with no check in the view

==============================  ================================  ===========  ===========  ===========  ===========
arc                             figure                            view, SS     flat, SS     view, FF     flat, FF
==============================  ================================  ===========  ===========  ===========  ===========
``rst_n`` to ``clk``            setup, hold time at the pin       no check     -408.4,      no check     -249.7,
                                                                               505.5 ps                  309.5 ps
                                chip's share of the 676 ps bound  618 ps       618.7 ps     618 ps       642.3 ps
``ring_rst_n`` to ``ring_clk``  setup, hold time at the pin       no check     -15.4,       no check     -12.3,
                                                                               54.1 ps                   37.0 ps
                                chip's share of the 676 ps bound  637 ps       637.6 ps     637 ps       654.3 ps
``ring_in_*`` to ``ring_clk``   setup time, worst bit             388.4 ps     381.6 ps     210.8 ps     207.3 ps
                                hold time, worst bit              15.9 ps      17.8 ps      14.9 ps      15.5 ps
``ring_clk`` to ``ring_out_*``  clock to output, latest           235.5 ps     233.6 ps     123.1 ps     122.8 ps
                                clock to output, earliest         200.8 ps     199.3 ps     106.8 ps     106.7 ps
==============================  ================================  ===========  ===========  ===========  ===========

The bounds and the setup arcs of the view are on the pessimistic side. Two hold arcs are not: the view asks 1.9 ps
(SS) and 0.6 ps (FF) less hold time at ``ring_in_data[5]`` than flat timing finds, and gives the earliest
``ring_out_data[29]`` 1.5 ps (SS) and 0.1 ps (FF) later. On the earlier layouts the view was pessimistic on every
arc. The cause was not looked for; the chip's ring paths are on the 8 ns ``ring_clk``, and an integrator who
times them with the view should keep 2 ps of hold margin on those pins. The manifest of these layouts is written
by ``make handoff-d4`` after both sign-off runs (section Whole run of 3cafd7d of the run record above, where it
says whether that was done).

Trimmed top
-----------

The top with the hold buffer trim (run record Derivative at D = 4: tile outline after the repairs, section
Top-only check of 14d87e8) was handed off in that check's clone, moved to commit 356cd37, whose build held the
tile and its sign-off of the run of 3cafd7d and the top's sign-off of the check: ``make handoff-d4 THREADS=8``
(06:04 to 06:26 on 2026-12-27) wrote 44 files, passed all 18 read-back checks and wrote the manifest with both
verdicts:

.. code-block:: text

   manifest: router_tile sign-off: PASS, signoff 1.6d, report of 2026-12-26 22:40:03 (build/signoff/router_tile_d4/report.json)
   manifest: router sign-off: PASS, signoff 1.6d, report of 2026-12-27 05:58:50 (build/signoff/router_d4/report.json)
   manifest: wrote build/d4/handoff/MANIFEST.rst, 44 files, 18 checks, commit 356cd3721360d3a6860dcfc2d4ff46dc5665591e

The tile's verdict is that of the whole run of 3cafd7d and the top's that of the top-only check, so the
manifest does not stand for one run of both levels. ``router.chip.sdc`` bounds ``rst_n`` by 618 ps and
``ring_rst_n`` by 637 ps, as before (the views read 57.3 and 38.6 ps to the first synchronizer stages at SS).
``make handoff-arcs-d4 THREADS=4`` (06:26 to 07:02) printed every arc line exactly as on the untrimmed top, in
all four sessions (view and flat, SS and FF): the trim changed no path of the ring or reset pins, and the two optimistic hold arcs of the ring
pins stay (``ring_in_data[5]`` 1.9 ps at SS, ``ring_out_data[29]`` 1.5 ps at SS).

Not run or not found
--------------------

- The tile's shift analysis counts 2,401 of its 19,981 register clock pins toward the mean (the functional one
  counts all), in the hand-off session, so the shift file's pin stands for that subset. The
  cause was not found. Sign-off's shift runs list all 19,981.
- The sessions run in OpenSTA, which does not leave the eight tile instances out of the top's mean as an
  OpenROAD session does (5,327 clock pins against sign-off's 5,319). Their weight moves the mean by about 0.2 ps.
- Release 1.0's hand-off was not run again, and release 1.1's only with the trial change. ``make
  handoff-selftest`` was not run, since no check or bad view changed.
- No chip-level tool other than OpenSTA read the SDC files.
