Hand-off views
==============

The router goes to chip integration as eight hardened ``router_tile`` instances inside the ``router`` top.
``make handoff`` builds the views of both levels from their final databases into ``build/handoff``, reads
every view back, draws the IR maps of both rails and writes ``build/handoff/MANIFEST.rst``, which lists each
file with its size and sha256, the commit it was made at, and the sign-off run of its level.

Views
-----

=========================  ==================================  ==================================================
view                       tile (``router_tile/``)             top (``router/``)
=========================  ==================================  ==================================================
GDS                        copied from the tile's final stage  the top's final stream where its ``router_tile``
                                                               cell matches the tile's GDS, else the tile's
                                                               stream merged in by KLayout (a stream older than
                                                               its DEF fails)
LEF abstract               copied                              written from the final DEF
Liberty, SS, TT and FF     copied                              written from the final DEF, one corner a session
routed netlist             copied                              copied
SPEF, SS, TT and FF        copied                              extracted from the final DEF, one corner a session
SDC, ``func`` and          written from the netlist, the SS    written from the netlist, the SS SPEF and the
``shift``                  SPEF and the mode's constraints     mode's constraints
IR maps (``ir/``)          the tile alone and each of the      the top alone, VDD and VSS
                           eight instances with the top's
                           drop added, VDD and VSS
chip constraints                                               ``router.chip.sdc``, the bounds of the reset pins,
                                                               written by the SS views session
=========================  ==================================  ==================================================

The inputs are make variables, with defaults in your own build:

==========================  ================================================
variable                    default
==========================  ================================================
``HANDOFF_TILE_FINAL``      ``build/router_tile/final``
``HANDOFF_TOP_FINAL``       ``build/router/final``
``HANDOFF_TILE_SIGNOFF``    ``build/signoff/router_tile`` (``report.json``, ``ir/``)
``HANDOFF_TOP_SIGNOFF``     ``build/signoff/router``
==========================  ================================================

Run it after ``make signoff``, with ``-j 4``: each session takes one thread (``HANDOFF_THREADS``).

The SDC files stand alone. The project's constraints source the sign-off command's procedures, which place
each port budget at the register nearest the mean clock arrival. The hand-off session reads them on the
routed netlist with its extraction at SS, as after the clock tree, and ``write_sdc`` keeps the chosen pin as
a ``-reference_pin``, so the files need none of those procedures. Times are in ps and loads in fF, the units
of the ASAP7 libraries.

The top's timing views come from the functional constraints without their ``set_driving_cell`` lines, as the
tile's do. A driving cell on the clock port would count its delay in every arc of the view, where the chip's
own tree drives that pin.

The top's extraction uses the kit's rules and layer resistances (``setRC.tcl``). ASAP7 has one set of
extraction rules, so the SPEF files of the three corners hold the same values at each level, and only the
Liberty views differ by corner.

Checks
------

Each check reads a view back in a session of its own and fails the target when it fails.
``make handoff-selftest`` feeds each a bad view and passes only where every one fails with its reason.

===========================  ========================================================  =========================
check                        passes when                                               bad view it fails on
===========================  ========================================================  =========================
GDS, each level (KLayout)    one top cell of the level's name, every cell it reaches   seven tiles in the top;
                             has layout, no cell is renamed or duplicated (Kit cells   a renamed inverter and an
                             in the top's GDS), the top holds exactly eight            altered buffer, each
                             ``router_tile`` instances, and each cell spans its LEF's  drawn by a case script
                             size
views, tile (OpenROAD)       the top's netlist links to the tile's LEF and Liberty     the tile's LEF cut in half
                             at each corner, with as many instances as the netlist
                             names and eight tiles, the views' pins agree name for
                             name, and ``report_checks`` times paths through them
views, top (OpenROAD)        the same on a chip level that places one ``router``       the top's SS Liberty cut
                             (``scripts/handoff_wrapper.py``, from the netlist's       in half
                             ports)
netlist and SPEF (OpenSTA)   ``read_spef`` gives no message, and every driver with a   the tile's SPEF cut after
                             load is annotated, at each corner                         half its nets
SDC (OpenSTA)                the file sources nothing, ``read_sdc`` gives no message,  a port that the tile
                             and ``write_sdc`` writes the same constraints again       lacks; a file that sources
                                                                                       the sign-off procedures
===========================  ========================================================  =========================

The clocks and port delays of the views checks are a harness for the timer (clocks asynchronous to each
other, ports at 0 ps), so their slack figures are no timing result. Cells without a Liberty view (fill and
tap cells) link as black boxes in the OpenSTA sessions, which report them and go on.

Development run
---------------

``make -j 4 handoff`` ran on the build of commit 88ba080 (the tile's final stage of 06:23 UTC and the top's
of 06:29), with the four inputs pointed at that build and only read. It passed in 152 s of wall time. The
largest session was the tile's views check on the top's netlist (1,556,403 instances with fill and tap cells)
at 3.5 GB, and the top's views took 20 s and 1.2 GB a corner. Both levels' sign-off reports said SIGNOFF PASS
when the manifest was written (the tile's of 07:03, the top's of 07:54). The manifest, in short:

==================================  ============  ==================  ==================================
file                                bytes         sha256 (start)      signed off
==================================  ============  ==================  ==================================
router_tile/router_tile.gds         78,609,240    10b3e588ca15dd75    same as the tile's report
router_tile/router_tile.lef         303,877       c2325032cc8d8659
router_tile/router_tile.v           13,619,809    fecc11cebade1558
router_tile/router_tile_SS.lib      5,212,900     9f88e415496289db
router_tile/router_tile_SS.spef     61,399,847    7d9045f10277467b
router_tile/router_tile.func.sdc    970,829       de8c1c7b9b54db9e
router/router.gds                   263,921,984   17cefab9b0d7fad9    same as the top's report
router/router.lef                   443,307       354e164b733a560b
router/router.v                     64,519,908    3e246a5af747ba3c
router/router_SS.lib                7,063,052     3dca27d0bc952ad2
router/router_SS.spef               179,130,087   2c7a0216607709cf
router/router.func.sdc              1,260,720     6215308b5ec94ca6
ir/ir_maps.rst and 20 pictures      931,375
==================================  ============  ==================  ==================================

The TT and FF views, the shift constraints and the other SPEF files stand in the manifest alike, 43 files in
all. Every one of the 18 checks passed:

.. code-block:: text

   check: router, 335 cells, 2197596 instances in the top cell
   check: 8 instances of router_tile in router
   check: router spans 542.916 by 325.350 um, its abstract 542.916 by 325.35 um
   check: router links 1556403 instances, 8 of them router_tile; the netlist names 1556403 and 8
   check: abstract of router_tile, 1880 signal pins, 118.8 by 118.8 um
   check: abstract of router, 2601 signal pins, 542.916 by 325.35 um
   check: 35 drivers unannotated, 35 of them without a load, 0 partly annotated
   check: 8127 constraints read and written again unchanged, 2 clocks

The drivers without a load are outputs that nothing reads (at the tile, the ``CON`` outputs of two half
adders), which no SPEF names. ``make handoff-selftest`` passed, each of its six bad views failing its check
with the reason named.

The top's final stream already held the tile's layout. KLayout compared its ``router_tile`` cell with the
tile's GDS and found no difference but the names of 70 kit cells, which the top's stream had renamed
(``OA33x2_ASAP7_75t_L$1``) when it streamed the tile's copies beside its own. The stream is therefore handed
off byte for byte as sign-off read it.

The first run wrote the top's views and SPEF without the kit's layer resistances, which its technology LEF
lacks, so the extraction guessed them from the wire sizes. The row buses then read slower, and the top's
functional constraints, written and read on that SPEF, gave a worst setup slack of -10.8 ps at SS (a row bus
into ``u_tile7``), where the final stage reports +7.7 ps with both corners loaded. The views session now reads
``setRC.tcl`` before extracting, as the flow does, and the written constraints then time the same on the
hand-off SPEF as on the final stage's own.

=================================================  ============  ============
top, func, SS, worst setup slack (OpenSTA)         first run     this run
=================================================  ============  ============
hand-off SPEF, the run's own stand-alone SDC       -10.8 ps      +8.1 ps
final stage's SPEF, the same SDC                   +8.7 ps       +8.1 ps
=================================================  ============  ============

IR maps
-------

The maps in runs/router/ir come from this run's inputs (``make ir-maps``, which writes the same pictures as
``make handoff``). The worst summed drop is 10.10 mV on VDD at ``u_tile1`` (1.44% of 0.7 V), and ``make
ir-sum`` on the same drop files passes at every instance. The top alone peaks at 7.15 mV (VDD) in the spine,
between the tile rows.

Release build
-------------

``make handoff -j 4`` ran in the fresh clone of ``make signoff`` (Sign-off from a fresh clone), at commit
04a8017, which adds only records, documents and the hand-off scripts to commit 021d1ae, from 09:36 to 09:41 on
2026-12-24, beside the release's tile sign-off run. It rebuilt no stage, wrote 43 files, and passed all 18
checks. From its manifest:

.. code-block:: text

   Written 2026-12-24 09:40:48 at commit 04a801789f01c9a51c710ccc20d94663bfa1fe61.
   - router_tile: from build/router_tile/final; sign-off: PASS, signoff 1.6d, report of 2026-12-24 08:31:07
   - router: from build/router/final; sign-off: PASS, signoff 1.6d, report of 2026-12-24 09:21:17
   router/router.gds                263,922,272  0d350b09...  router       same
   router/router.lef                    443,307  354e164b...  router
   router/router.v                   64,519,660  cb342580...  router
   router/router_SS.lib               7,061,393  10f7990d...  router
   router/router.func.sdc             1,300,656  29c3fee0...  router
   router_tile/router_tile.gds       78,609,240  10b3e588...  router_tile  same
   router_tile/router_tile.lef          303,877  c2325032...  router_tile
   router_tile/router_tile.v         13,619,809  fecc11ce...  router_tile
   router_tile/router_tile_SS.lib     5,212,900  9f88e415...  router_tile
   router_tile/router_tile.func.sdc     970,829  de8c1c7b...  router_tile
   - gds_router: PASS ... views_router_tile_TT: PASS (18 checks)

"same" marks a GDS whose hash equals the one that its level's sign-off report lists. The maps and the sum in
runs/router/ir were copied from this build's ``build/handoff/ir`` and ``build/ir``.

Kit cells in the top's GDS (release 1.1)
----------------------------------------

The 1.0 top's stream holds 335 cells, of which 70 are renamed copies inside ``router_tile``: 61 kit cells
(``OA33x2_ASAP7_75t_L$1``) and 9 vias (``VIA_VIA12$1``). They are exactly the cells whose names both the tile
and the top place. The copies are not different layouts. Both streams come from ``flow/lib/gds.py`` with the
same LEF and DEF reader settings. Every kit cell in either stream, renamed or not, has the same shapes,
layers, text labels and properties as its cell in the kit's GDS (``asap7sc7p5t_28_L_220121a.gds`` for all 61
renamed ones), and each renamed via has the same layout as the top's via of that name. Byte for byte, 67 of
the 70 pairs are equal, and the other three (``FAx1``, ``XNOR2x1``, ``SDFHx1``) differ only in the order of
their elements. The renaming comes from the DEF reader. It takes each block's layout from its stream as a
whole tree, with the tile's own kit cells and vias, while the top's placements of the same cells come from
the kit's GDS. Each name that is already taken is given the suffix ``$1``.

``flow/lib/gds_merge.py`` streams the top for release 1.1. It takes the same arguments as ``gds.py``, reads
the DEF with only the kit's streams, and so leaves ``router_tile`` as an empty placeholder. It then compares
every cell that the tile's stream shares by name with the top (shapes as polygons, text labels, instances
and properties), stops on any that differ, and reads the tile's stream into the placeholder while keeping
the top's copy of each shared cell. The 1.1 top stage calls it as follows:

.. code-block:: text

   klayout -zz -r flow/lib/gds_merge.py -rd def_file=build/router_eco/final/router.def \
     -rd gds_file=build/router_eco/final/router.gds \
     -rd macro_lef=build/router_tile_eco/final/router_tile.lef -rd macro_gds=build/router_tile_eco/final/router_tile.gds

``gds.py`` and the 1.0 rules are unchanged. ``gds.py`` run again on the 1.0 DEF gave the signed-off stream's
sha256 (``0d350b09``). The merge was run on the 1.0 inputs (the release's ``router.def``, ``router_tile.lef``
and ``router_tile.gds``) into a build folder of its own. Two runs gave the same bytes, in 29 s and 1.7 GB:

.. code-block:: text

   gds: router_tile shares 70 cells with router, each the same
   gds: merged .../router_tile/final/router_tile.gds into router_tile, 160 cells added
   gds: wrote .../router.gds, 265 cells

================================================  ===========================  ============================
the top's stream                                  1.0 (``gds.py``)             merged (``gds_merge.py``)
================================================  ===========================  ============================
bytes, sha256 (start)                             263,922,272, ``0d350b09``    262,228,854, ``2dad6427``
cells                                             335                          265
cells with a ``$N`` suffix                        70                           0
cells after ``$N`` is dropped from the names      265                          265, each the same content
instances in ``router``, in ``router_tile``       2,197,595, 770,888           2,197,595, 770,888
instances in the whole tree                       8,364,699                    8,364,699
``router_tile`` flattened, shapes on 37 layers    16,334,305                   16,334,305, each layer equal
================================================  ===========================  ============================

The flattened layouts were also compared by XOR (``strmxor -u -n 4``, hierarchical mode). It found no
difference between the two streams' ``router_tile`` cells (42 s), between the merged ``router_tile`` and the
tile's own GDS (35 s, with layers that only the top uses counted as empty), or between the two ``router``
cells (7 min). The same command finds 1,972 differences on layer 19/0 (4,716 flat) when one kit cell of the
tile's GDS lacks a shape.

The hand-off check now counts renamed cells, which are neither the kit's cells nor the design's (the level,
its blocks and the vias that the tech LEF and the DEFs name), and duplicate cells, which hold the same layout
as another cell or carry a kit cell's name with other content than the kit's GDS. It fails on either. The
release's hand-off stream failed, and the merged stream passed, with the views of the release build and
``make build/handoff_work/checks/gds_router.pass``:

.. code-block:: text

   check: router, 335 cells, 2197595 instances in the top cell
   check: 636 kit cells, 21 vias named by the LEF and DEF files
   check: 70 renamed cells, first ['AND2x2_ASAP7_75t_L$1', 'AND3x1_ASAP7_75t_L$1', ...]
   check: 70 duplicate cells, 70 with the layout of another cell (first ['AND2x2_ASAP7_75t_L$1', ...]), 0 kit cells unlike the kit's GDS (first [])
   check: FAIL, 70 renamed cells, 70 duplicate cells

   check: router, 265 cells, 2197595 instances in the top cell
   check: 0 renamed cells, first []
   check: 0 duplicate cells, 0 with the layout of another cell (first []), 0 kit cells unlike the kit's GDS (first [])
   check: 8 instances of router_tile in router
   check: PASS, build/handoff/router/router.gds

The tile's own stream passes with 0 and 0. ``make handoff-selftest`` passed with seven bad views, the new one
failing with ``check: FAIL, 1 renamed cells, 2 duplicate cells``. Its truncated Liberty case now also accepts
the parser's ``unterminated string constant``, because the release's ``router_SS.lib``, cut in half, ends
inside a string. The merge itself stops on a tile stream whose ``BUFx2_ASAP7_75t_L`` lacks one shape
(``tests/cases/gds_merge_altered_kit_cell.py``).

When this change was made, the 1.1 top stage did not exist yet, so the merge ran on the 1.0 inputs only.
The merged 1.1 stream later passed sign-off's drc and lvs checks in the whole ``router_eco`` run of ``make
eco-signoff`` (section Release 1.1 build (development)).

Path exceptions in the top's timing view
----------------------------------------

The layout tool leaves out of a timing view every path exception that has ``-through`` or ``-to``, and it warned
so in each of the release's three top views sessions. Each mode of the top has the same six pairs of exceptions,
a ``set_max_delay 676 -ignore_clock_latency`` with a ``set_false_path -hold`` on the same paths, and every one of
them ends inside the block. All twelve were therefore dropped from the views:

===========================  ==============================  =============================================  =============================================
exception pair, both modes   from                            to                                             arcs of the view
===========================  ==============================  =============================================  =============================================
reset bound                  ``rst_n``                       ``u_core_reset_sync.stage1`` D                 ``rst_n`` setup and hold to ``clk``
reset bound                  ``ring_rst_n``                  ``u_ring_reset_sync.stage1`` D                 ``ring_rst_n`` setup and hold to ``ring_clk``
request crossing             clock ``ring_clk``              ``u_register_file.u_request_sync.stage1`` D    none
acknowledge and reset state  clock ``clk``                   ``u_ring_stop.u_acknowledge_sync.stage1`` and  none
crossings                                                    ``u_ring_stop.u_core_reset_sync.stage1`` D
access fields                ``u_ring_stop.request_*``       ``u_register_file.access_*``                   none
read data                    ``u_register_file.read_data*``  ``u_ring_stop.read_data_hold*``                none
===========================  ==============================  =============================================  =============================================

The views session of this run looked up what each port reaches. ``rst_n`` and ``ring_rst_n`` each reach the
first stage of their synchronizer and nothing else. The ring inputs reach only ``ring_clk`` registers of
``u_ring_stop``, and the ring outputs come only from its ``ring_out`` registers. No path from a port reaches a
crossing without a register between, so the four crossing pairs shape no arc of the view, and no port-to-port
arc exists.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs`` (``scripts/view_arcs.tcl``) times the ports on both sides with the clocks, derates and
uncertainty of the functional constraints, propagated clocks and port delays of 0 at undriven pins, as the view
was written, and reports each arc's value: the setup or hold time at the pin, or the clock-to-output time. The
flat side links both routed netlists, with the top's SPEF and the tile's SPEF of the corner at each instance, as
``make flat-timing`` does. It then applies the reset exceptions as the constraints state them, and the view side
applies them to the pins of a chip level (``router_chip.v``), the 1.0 views as ``set_max_delay 676
-ignore_clock_latency`` from the chip's reset ports, the 1.1 views through ``router.chip.sdc``.

The figures come from three runs on the same layouts, those of the release (copies in this run's build): the
1.0 view column from the script's view side on the release's own views (Release build above), the flat column
from this run's ``make handoff-arcs`` and the 1.1 view column from the same target on the views of the run below.

At SS:

==============================  ================================  =========  ==============================  ========
arc                             figure                            1.0 view   flat                            1.1 view
==============================  ================================  =========  ==============================  ========
``rst_n`` to ``clk``            setup time at the pin             -367.7 ps  -367.7 ps                       no check
                                hold time at the pin              461.4 ps   461.4 ps, none under the bound  no check
                                chip's share of the 676 ps bound  1043.7 ps  628.6 ps                        628 ps
``ring_rst_n`` to ``ring_clk``  setup time at the pin             -4.4 ps    -4.5 ps                         no check
                                hold time at the pin              41.3 ps    41.3 ps, none under the bound   no check
                                chip's share of the 676 ps bound  680.4 ps   637.0 ps                        637 ps
``ring_in_*`` to ``ring_clk``   setup time, worst bit             378.9 ps   378.5 ps                        378.9 ps
                                hold time, worst bit              9.6 ps     9.6 ps                          9.6 ps
``ring_clk`` to ``ring_out_*``  clock to output, latest           165.5 ps   165.3 ps                        165.5 ps
                                clock to output, earliest         140.4 ps   140.4 ps                        140.4 ps
==============================  ================================  =========  ==============================  ========

At FF:

==============================  ================================  =========  ==============================  ========
arc                             figure                            1.0 view   flat                            1.1 view
==============================  ================================  =========  ==============================  ========
``rst_n`` to ``clk``            setup time at the pin             -229.0 ps  -228.9 ps                       no check
                                hold time at the pin              287.4 ps   287.3 ps, none under the bound  no check
                                chip's share of the 676 ps bound  905.0 ps   648.5 ps                        628 ps
``ring_rst_n`` to ``ring_clk``  setup time at the pin             -4.3 ps    -4.3 ps                         no check
                                hold time at the pin              27.9 ps    27.9 ps, none under the bound   no check
                                chip's share of the 676 ps bound  680.3 ps   653.9 ps                        637 ps
``ring_in_*`` to ``ring_clk``   setup time, worst bit             202.4 ps   202.3 ps                        202.4 ps
                                hold time, worst bit              11.0 ps    11.0 ps                         11.0 ps
``ring_clk`` to ``ring_out_*``  clock to output, latest           88.5 ps    88.4 ps                         88.5 ps
                                clock to output, earliest         75.8 ps    75.8 ps                         75.8 ps
==============================  ================================  =========  ==============================  ========

``make handoff-arcs`` ran after the hand-off build below, from 17:27 to 17:41, and took 823 s, nearly all of it
in the two flat sessions. Some of its lines at SS:

.. code-block:: text

   arcs: flat SS rst_n      setup    -367.7 ps at u_core_reset_sync.stage1$_DFF_P_/D (arrival 23.3, check 24.1, clock 415.1)
   arcs: flat SS rst_n      setup  bound, slack 628.6 ps at u_core_reset_sync.stage1$_DFF_P_/D (required 651.9, arrival 23.3)
   arcs: view SS rst_n      setup  none
   arcs: view SS rst_n      setup  bound, slack 628.0 ps at u_router/rst_n (required 628.0, arrival 0.0)

As synchronous arcs the 1.0 views agree with flat timing within 0.4 ps. The fault is in the bounds. The setup
time at a reset pin has the clock tree's latency to the synchronizer taken off (415.1 ps to
``u_core_reset_sync`` and 43.4 ps to ``u_ring_reset_sync`` at SS, 256.4 and 26.4 ps at FF), which the bound
leaves out. A chip bound of 676 ps on the pin then gave the chip 415.1 ps more than the block allows on
``rst_n`` at SS, and the hold time asked for 461.4 ps of hold where the pin needs none. The ring ports carry no
exception and match.

Fix
~~~

A view cannot hold a bound without clock latency, so the reset pins leave the view. The views session first
checks that each reset pin reaches only its synchronizer, then takes the pin's own path at its corner (47.4 ps
for ``rst_n`` and 39.0 ps for ``ring_rst_n`` at SS), then reads ``flow/handoff/router_view.sdc``, which false-paths
both pins, and writes the view. The SS session writes ``router.chip.sdc``, which bounds the chip's path to each
pin by what is left of the 676 ps at SS, rounded down (628 and 637 ps). At FF the block leaves 648.5 and 653.9
ps, so the SS bounds are 20.5 and 16.9 ps pessimistic there. A ``set_max_delay -from`` the port alone, tried
in a session on the release's layout, did not move the setup time in the view, so the pins are cut from the view
rather than bounded in it. Apart from the two
reset pins, the new view of each corner has the same arcs and values as the release's (after renumbering their
table templates, 96 lines differ, the four timing groups of those pins), and the LEF is the same file.

The views check of the top now reads ``router.chip.sdc`` on the chip level and fails where a bounded pin has a
check in the view or no bound. On the release's SS view it failed with ``rst_n has a hold check in the view``.
``make handoff-selftest`` keeps a case (``tests/cases/handoff_reset_unbounded.sdc``) whose chip constraints
leave ``ring_rst_n`` unbounded.

Run
~~~

``make handoff -j 4`` ran in a clone at commit 290ec37 with only documents changed, on copies of the release's
final layouts and sign-off reports (``build/v10``, given as the four ``HANDOFF_*`` inputs), from 17:22 to 17:25
on 2026-12-24. It took 202 s, wrote 44 files (``router.chip.sdc`` is new) and passed all 18 checks:

.. code-block:: text

   views: rst_n takes 47.4 ps to u_core_reset_sync.stage1$_DFF_P_/D at SS, so 628.6 ps of its bound are left
   views: ring_rst_n takes 39.0 ps to u_ring_reset_sync.stage1$_DFF_P_/D at SS, so 637.0 ps of its bound are left
   check: rst_n bounded to 628.0 ps by the chip constraints, with no check in the view
   check: ring_rst_n bounded to 637.0 ps by the chip constraints, with no check in the view
   manifest: wrote build/handoff/MANIFEST.rst, 44 files, 18 checks, commit 290ec378...

The GDS, LEF, netlists, SPEF and SDC files and the tile's views have the hashes of the release build. The top's
views sessions still ran one corner each, with that corner's cell libraries and tile view alone (their logs list
the FF libraries only in the FF session). ``make handoff-selftest`` passed its seven cases after one change: the
top's SS view, cut in half, now ends inside a string, which the reader reports as an unterminated string
rather than a syntax error, and the case takes either message.

A first try with the copies in ``build/router/final`` and ``build/router_tile/final`` started to rebuild the
tile, because those are the flow's own targets, and was stopped before it wrote a final stage. Keep copies of
layouts in another folder and point the ``HANDOFF_*`` inputs at it.

Not checked
-----------

- Only the reset and ring pins of the top's view were compared with flat timing, at SS and FF, and not at TT.
  The link ports' arcs and the tile's views were not compared. The layout tool also warns that the tied
  ``tile_index`` pins may make gates within a tile switch as one, which no run examined.
- The views are written with the functional constraints only. The shift constraints have the same exceptions,
  and the reset bounds of ``router.chip.sdc`` hold in both modes, but no view was written or compared for shift.
- No chip-level tool other than OpenSTA read ``router.chip.sdc``.
- The abstracts were compared with the Liberty views pin by pin and with the GDS by size, not shape by shape.
- The reference pins of the stand-alone SDC files were chosen at SS only. Sign-off chooses them again at each
  corner, so at FF the files may count the port budgets from another register than sign-off does.
- The 1.0 top's GDS holds 70 renamed copies of kit cells and vias inside ``router_tile``. An integrator's LVS
  that matches kit cells by name must map them back. Release 1.1 streams the top without them.
- No chip-level tool other than OpenROAD, OpenSTA and KLayout read the views.

Release 1.1 build (development)
-------------------------------

``make handoff -j 4`` ran in the fresh clone of commit 0671274 right after its ``make eco-signoff`` run
(22:00 to 22:03 on 2026-12-24). It wrote 44 files from the ECO build and passed all 18 read-back checks; the
manifest names release 1.1 and both ECO sign-off reports as PASS, and the three files that the sign-off reports list by hash
(``router.gds``, ``router.v`` and ``router_tile.gds``) equal those that sign-off judged.
The clone was dirty only by the record that the sign-off runs wrote (runs/signoff.csv). The top's GDS check:

.. code-block:: text

   check: router, 266 cells, 2197595 instances in the top cell
   check: 0 renamed cells, first []
   check: 0 duplicate cells, 0 with the layout of another cell (first []), 0 kit cells unlike the kit's GDS (first [])

These views were built before the release runs. The views of release 1.1 are those of the next section, and
equal these byte for byte apart from the manifest's header and ``ir/ir_maps.rst``.

Release 1.1
-----------

``make handoff -j 4`` ran in the fresh clone of the release (commit 1555272, tag ``v1.1``) right after its
``make eco-signoff RELEASE=1`` run, whose two sign-off runs passed with the release bars (Release 1.1
functional ECO, section Release runs), from 00:30 to 00:33 on 2026-12-25. It rebuilt no stage, wrote 44
files and passed all 18 read-back checks. From its manifest:

.. code-block:: text

   Written 2026-12-25 00:33:38 at commit 1555272d303a650079e5617361b51d9af3e640f9.
   - router_tile: from build/router_tile_eco/final; sign-off: PASS, signoff 1.6d, report of 2026-12-24 23:22:58
   - router: from build/router_eco/final; sign-off: PASS, signoff 1.6d, report of 2026-12-25 00:24:23

   router/router.gds                  262,417,930  52d90e34...  router       same
   router/router.v                     64,519,660  cb342580...  router       same
   router/router.lef                      443,307  354e164b...  router
   router_tile/router_tile.gds         78,806,570  ea37ebac...  router_tile  same
   router_tile/router_tile.v           13,616,881  4c47d1ef...  router_tile
   router_tile/router_tile.lef            303,877  c2325032...  router_tile

   check: router, 266 cells, 2197595 instances in the top cell
   check: 0 renamed cells, first []
   check: 0 duplicate cells, 0 with the layout of another cell (first []), 0 kit cells unlike the kit's GDS (first [])

Every file's hash equals that of the development build above, apart from ``ir/ir_maps.rst``. The top's
netlist equals release 1.0's (``cb342580``), as does the tile's LEF.

``make handoff-arcs`` then ran on these views and the 1.1 layouts (00:33 to 00:42). Every figure equals the 1.1
view column and the flat column of the tables above within 0.4 ps, since the top's own layout is that of 1.0 and
the reset and ring pins reach only its registers:

.. code-block:: text

   arcs: view SS ring_in    setup     378.9 ps at u_router/ring_in_data[46]
   arcs: flat SS ring_in    setup     378.5 ps at u_ring_stop.request_address[7]$_DFFE_PP_/D
   arcs: view SS ring_in    hold        9.6 ps at u_router/ring_in_data[39]
   arcs: flat SS ring_in    hold        9.6 ps at u_ring_stop.ring_out_data[39]$_DFF_P_/D
   arcs: view SS rst_n      setup  bound, slack 628.0 ps at u_router/rst_n
   arcs: flat SS rst_n      setup  bound, slack 628.6 ps at u_core_reset_sync.stage1$_DFF_P_/D
   arcs: view FF rst_n      setup  bound, slack 628.0 ps at u_router/rst_n
   arcs: flat FF rst_n      setup  bound, slack 648.5 ps at u_core_reset_sync.stage1$_DFF_P_/D
