Integration notes
=================

You integrate the router as one hard block, ``router``, 542.916 by 325.350 um, which contains eight instances
of the hardened tile ``router_tile`` in two rows of four. The block has 16 flit links, a register ring, two
clocks with their own resets and 17 scan chains, and it takes its supply from microbumps over its whole
outline. The ports, the registers and every cycle-level rule are specified in Router interface. The floorplan,
the clocking and the budgets are derived in Router plan. This page tells you what the block needs from the chip
around it and how to bring it up.

Outline and pins
----------------

The block's supply pins are its M9 bump straps, and VDD and VSS enter only through the bumps (section Bump map).
Signal pins lie on
M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges, at least 2 um from each
corner. The positions along each edge are set by the floorplan script from the tiles that the pins serve.

=============================================================  =====  ==========================  ==============
ports                                                          edge   span along the edge (um)    clock
=============================================================  =====  ==========================  ==============
``terminal0_*`` to ``terminal3_*``                             north  x 146.8 to 396.1 (tiles     ``clk``
                                                                      1 and 2)
``local0_*`` to ``local6_*``                                   south  x 16.3 to 526.7 (tiles 4    ``clk``
                                                                      to 7)
``global0_*``, ``global1_*``                                   west   y 194.4 to 325.35 (tile 0)  ``clk``
``global2_*``, ``global3_*``                                   east   y 194.4 to 325.35 (tile 3)  ``clk``
``global4_*``                                                  east   y 0 to 132.8 (tile 7)       ``clk``
``ring_in_*``, ``ring_out_*``                                  west   y 132.8 to 194.4 (spine)    ``ring_clk``
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``  west   y 132.8 to 194.4 (spine)
``scan_in``, ``scan_out`` of chains 0 to 3, 8 to 11 and 16     west   y 132.8 to 194.4 (spine)    shift only
``scan_in``, ``scan_out`` of chains 4 to 7 and 12 to 15        east   y 132.8 to 194.4 (spine)    shift only
=============================================================  =====  ==========================  ==============

Each link's ``link_up`` input and ``ready`` output sit with the other pins of its port. The block uses every
layer up to M9 over its whole outline. Signals run on M1 to M7, and M8 and M9 carry the power grid and the bump
straps, so keep the chip's own routing off the block.

If you use the tile's views, for example to time the block flat, note that the tile's pins follow its own
edges. In the tile's own orientation (R0) the outer edge is north and the spine edge south.

=================================================================  ====================  ========  =============
tile pins                                                          tile edge             layers    window
=================================================================  ====================  ========  =============
``link0_*``                                                        outer (north)         M5        west half
``link1_*``                                                        outer (north)         M5        east half
``row_in`` 0, 2, 4, 6, ``row_out0``, their credits                 west                  M2, M4    36 um from
                                                                                                   the spine
``row_in`` 1, 3, 5, 7, ``row_out1``, their credits                 east                  M2, M4    36 um from
                                                                                                   the spine
column channels, congestion, configuration, counters, ``clk``,     spine (south)         M5        whole edge
``rst_n``, ``tile_index``, ``port_enable``, scan
VDD and VSS                                                        M6 straps             M6        every 5.4 um
=================================================================  ====================  ========  =============

Bump map
--------

The bump pattern is the one that Router plan, section Power, defines: VDD and VSS alternate in a checkerboard at
a 50 um pitch, and only bumps whose 20 um pad lies inside the outline are used. On the block's outline that gives
11 columns (``i`` from 0 to 10) and 6 rows (``j`` from 0 to 5), 66 bumps, 33 on each rail. Each pad covers two
1.6 um M9 straps of its own rail. The sign-off configuration takes each bump as 22 source points on those straps
(``signoff/router_power.toml``, which ``make top-bumps`` writes from the power grid). The IR analysis assumes
exactly this pattern, so if you move, drop or swap a bump, rebuild the sources and run the IR check again.

The tile pitch is 130.536 um across (118.8 um of tile and an 11.736 um channel) and 180.36 um between the rows
(118.8 um of tile and a 61.56 um spine). Neither is a multiple of 50 um, so each instance sits at its own offset
against the bump grid and is fed by a different number of bumps. The table gives each tile's lower left corner,
that corner's position modulo the bump pitch (``x mod 50`` and ``y mod 50``), the bumps whose centres lie over the
tile, and the top's worst drop at that instance in release 1.1. The drops come from the IR sum of the ``make
eco-signoff`` run (Top sign-off runs, section Release 1.1: the top on the ECO tile).

====  ==========  ==================  =============  =================  =========================
tile  orient.     corner (um)         offset (um)    bumps VDD, VSS     top's drop VDD, VSS (mV)
====  ==========  ==================  =============  =================  =========================
0     R0          16.272, 194.400     16.3, 44.4     3, 3               4.70, 5.47
1     MY          146.808, 194.400    46.8, 44.4     2, 2               6.87, 6.55
2     R0          277.344, 194.400    27.3, 44.4     2, 2               6.85, 5.11
3     MY          407.880, 194.400    7.9, 44.4      3, 3               4.73, 5.90
4     MX          16.272, 14.040      16.3, 14.0     5, 4               4.67, 4.41
5     R180        146.808, 14.040     46.8, 14.0     3, 3               6.05, 6.35
6     MX          277.344, 14.040     27.3, 14.0     3, 3               6.02, 5.06
7     R180        407.880, 14.040     7.9, 14.0      5, 4               4.70, 4.98
====  ==========  ==================  =============  =================  =========================

The two middle tiles of the north row have the fewest bumps over them and the largest drop on VDD. Every
instance stays inside its share with the tile's own drop added (section Power and IR drop).

Clocks
------

The block takes two clocks, ``clk`` for the core and ``ring_clk`` for the ring stop. Their periods in each mode
and the uncertainties are in Router plan, section Clocks and modes. The two clocks need no phase or frequency
relation, but the fixed spacing of ring accesses assumes that one ring cycle lasts at least 11 ``clk`` cycles
(Router plan, section Register ring). If you slow ``clk`` further, for example on a tester, an access spaced by
the minimum can come back busy, and the master must retry it. You may stop ``ring_clk`` outside a reset. Routing
goes on, an access that the stop has accepted is performed once, and its handshake ends when the clock runs
again. In the shift mode both clocks run at the shift period with ``scan_en`` high.

``clk`` enters one tree in the top, with a BUFx12f root and BUFx4 to BUFx12f buffers, built with a skew bound of
20 ps. It drives the top's registers and the ``clk`` pin of each tile. The tree builder balances each tile's
registers, whose arrival is the tile's clock pin plus the insertion delay that the tile's view gives, against the
top's registers. The layout's ECO then puts one BUFx4 on the clock pin of a tile whose inputs keep less than
5 ps of setup slack, where the tile's outputs have the slack to give. Inside each tile a second tree with the same
buffers and a skew bound of 25 ps drives the registers and the clock gates of the buffer writes. Each gate has a
root buffer of its own, so it is clocked ahead of the registers behind it. ``ring_clk`` reaches the
ring stop and its reset synchronizer in the top, and no tile.

Every port budget counts from the mean arrival of the clock at the top's registers, not from the ``clk`` pin. If
you clock a link partner from the chip's tree, balance its clock with the router's registers, which the table
below puts 469 ps after the pin at SS.

The table gives the figures of release 1.1 beside those of release 1.0. The 1.1 figures come from one ``make
eco-signoff THREADS=8`` run from a fresh clone of commit 0671274, on 2026-12-24 from 20:05 to 21:54 (Release 1.1
functional ECO, section Sign-off). Its sign-off runs are the tile's ``router_tile_eco`` (Tile sign-off runs,
section Release 1.1: the ECO tile) and the top's ``router_eco`` (Top sign-off runs, section Release 1.1: the top
on the ECO tile). The 1.0 figures come from one ``make signoff`` run from a fresh clone of commit 021d1ae, whose
sign-off runs are tile run 10 and top run 8 (Sign-off from a fresh clone).

.. list-table:: Figures of the sign-off runs of both releases
   :header-rows: 1
   :widths: 28 26 22 24

   * - figure
     - release 1.1
     - release 1.0
     - source in each run
   * - tile, clock insertion delay from its clock pin to its registers, SS
     - 189.3 to 244.3 ps
     - 188.9 to 244.1 ps
     - the tile's final report at SS, on the layout that each sign-off run judged
   * - tile, setup slack, ``func`` at SS
     - +11.3 ps
     - +12.3 ps
     - tile sign-off
   * - tile, hold slack at FF
     - +9.6 ps
     - +9.6 ps
     - tile sign-off
   * - tile, power at the workload, TT
     - 17.1 mW
     - 16.9 mW
     - tile sign-off
   * - tile, static IR drop at the workload's power, worse rail
     - 0.48% (VSS, 3.35 mV)
     - 0.50% (VSS, 3.47 mV)
     - tile sign-off
   * - top, mean clock arrival at its registers, SS
     - 469 ps
     - 469 ps
     - top sign-off (its clock arrival figure)
   * - top, tile clock delay of the top's ECO
     - none
     - none (the ECO's rule delays a tile's clock pin only where its inputs keep less than 5 ps)
     - the top's layout, which 1.1 keeps byte for byte
   * - top, setup slack, ``func`` at SS
     - +13.1 ps (``global3_link_up`` into tile 3)
     - +13.3 ps (link inputs into tile 4)
     - top sign-off
   * - top, hold slack at FF
     - +8.1 ps (the register ring's feed-through)
     - +8.1 ps (the same path)
     - top sign-off
   * - top, setup slack, ``shift`` at SS
     - +443.7 ps
     - +443.7 ps
     - top sign-off
   * - top, power at the workload with the eight tiles, TT
     - 156.6 mW
     - 155.2 mW
     - top sign-off
   * - top, static IR drop at the workload's power, worse rail
     - 1.03% (VDD, 7.21 mV)
     - 1.02% (VDD, 7.15 mV)
     - top sign-off
   * - flat timing across both levels, ``func``
     - setup +4.4 ps at SS and +137.7 ps at FF, hold +25.1 ps at SS and +8.3 ps at FF
     - setup +7.4 ps at SS and +137.9 ps at FF, hold +25.1 ps at SS and +8.3 ps at FF
     - ``make flat-timing`` in the same run
   * - IR drop summed at the tile instances
     - 1.41% (9.90 mV, VSS at ``u_tile1``)
     - 1.44% (10.10 mV, VDD at ``u_tile1``)
     - ``make ir-sum`` in the same run

The top's own layout and netlist are the same in both releases, so its clock tree and the path of its worst hold
are too. In 1.1 the worst flat setup path lies inside a tile. It is the draw table read from the generator's
``value[1]``, which also drives the ECO's new compare, to ``u_table.draw_entry[1]`` in ``u_tile0``.

The tile's link inputs take a minimum input delay of 15 ps (Router plan, section Budgets), since the top reaches
each link pin through a port buffer and a margin wire, about 17 ps at FF on the shortest. If your own netlist
drives a tile pin directly, keep that path above 15 ps at FF.

Port budgets
------------

The budgets of every port are in Router plan, section Budgets. Each is the part of the cycle that lies outside
the block, counted from the mean clock arrival at the top's registers, and the block keeps the rest of the
cycle for its own path between the pin and its register. The constraints also assume the drive and the load at
each pin.

==========================  ===============================================================================
ports                       what the budget assumes of the chip
==========================  ===============================================================================
link inputs                 The link layer's register and its wire deliver each bit within the class budget
                            after the edge, and hold it until the edge (a minimum delay of 0). A BUFx4 drives the
                            pin, so a longer wire needs a repeater next to the pin.
link outputs                The wire from the pin and the setup time of the link layer's register fit in the
                            class budget, and that register needs no hold time beyond the edge. Each pin drives
                            at most 5 fF.
terminal class              The terminal's bridge sits near the block, so its share is the smaller one.
local and global classes    The PHYs sit at the die edge, so their share includes the wire to the edge.
ring ports                  The ring master's paths, on ``ring_clk``, with the same drive, load and minimum.
scan ports                  The tester's paths in ``shift``, on the shift clock. In ``func`` scan data does
                            not move, and the ports take a token budget of 20 ps.
``rst_n``, ``ring_rst_n``   Asynchronous. Each pin is bounded to one ``clk`` period to its synchronizer.
==========================  ===============================================================================

The link layer must carry every link signal synchronous to ``clk`` and follow the rules of Router interface,
section Link signals. The block contains no synchronizer on a link, so a PHY on another clock must cross into
``clk`` in the link layer. Two of those rules are the link layer's own work: it drops the flit and the credit that
a router drives in the first cycle in which its ``link_up`` is low, and it raises a router's ``link_up`` no later
than the cycle in which it delivers the partner's first credit. A link layer that delivers credits earlier, as
release 1.x allowed, loses them at the derivative, and the VCs whose credits were lost stall until training is
next lost. A 1.x router works under the same rules. The link and ring budgets stay the same in the shift mode, because the partners do
not change with the mode.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring stop. Both are active low and asynchronous at the pins,
but each is sampled by a two-flop synchronizer in its own domain, so both clocks must run while a reset is
held. Hold each reset low for at least its minimum length, given in Router interface, section Clocks, resets
and test, together with what a reset of one domain alone does. You may assert and release the two resets
together or in either order. No link accepts a transfer while the core is in reset, because ``ready`` stays low
until the route enable bit is written again, and the ring stop passes no word while it is in reset.

Bring-up
--------

Bring the block up in this order.

1. Start ``clk`` and ``ring_clk``, hold ``scan_en`` low, and hold both resets for their minimum lengths.
2. Release the resets. The stop may still answer busy for a short time after a reset ends (Router interface,
   section Register ring), so retry every word that comes back busy.
3. Write IDENTITY with the router's group and router number. The local port rule of Router interface, section
   Port numbers, must hold for the package wiring and the IDENTITY values of all eight routers alike. From
   release 1.1 the identity also selects the sequence from which each input draws its Valiant intermediate
   group (Router interface, section Intermediate group draw), so write it before the tables. With release 1.0
   every router draws the same sequence, whatever its identity.
4. Write ``TABLE[g]`` for each group that exists, and leave the other entries invalid. The entries must be
   consistent as Router interface, section Routing, states, or routes can deadlock.
5. If you want to check the load, write TABLE_SELECT, read the entries, and fetch each result.
6. Write CONTROL with the route mode and the route enable bit in one write.

Once route enable is set, ``ready`` rises on every port. Each port comes up when its link layer raises
``link_up``, and its input then returns the start-up credits. The partner sends a flit only on a VC for which it
holds a credit. Router interface gives the rules in sections Port state and Credits.

Loading IDENTITY, 64 table entries and CONTROL takes 66 accepted accesses. At the minimum spacing of Router
interface, section Register ring, and the functional ring period, that is about 4.2 us, plus the ring's own
latency and any retries.

A core reset alone clears the whole configuration (Router interface, section Clocks, resets and test), so
repeat the whole load after it. The partners see their ``link_up`` fall and close their side of each link. A ring
reset alone leaves the block routing with its tables. Fetch the access status after it, and repeat any access
whose answer was lost. You may rewrite table entries during traffic. Ordering and arbitration in Router
interface gives the outcome when a head flit reads an entry in the cycle of its write.

You may also rewrite IDENTITY during traffic, and each head is routed wholly with the old or the new value. In
release 1.1 the generators are not reloaded, so a write can leave two inputs of the router drawing alike from
then on, with a chance of about 1 in 65,535 (Router interface, section Intermediate group draw). The first write
after a core reset allows that for six identities only, and a later write for any, so write IDENTITY once after
each core reset. A chip-level model that predicts the Valiant choices must follow the 1.1 draw, which differs
from that of 1.0 for every identity but 0.

Register access
---------------

The ring master reaches the block's registers through its ring stop. The word format, the statuses, the access
spacing and the register map are in Router interface, section Register ring. The stop never holds a word, and
each answer comes back in the word itself as it passes on, so the master works as follows.

=============================  ==================================================================================
to                             send
=============================  ==================================================================================
write a register               a write with the address and data, again until it comes back accepted
read a register                a read with the address, again until it comes back accepted, and then a fetch,
                               again until it comes back accepted with the read data and the access status
check for a cancelled access   a fetch, whose access status shows whether a core reset cancelled the last
                               accepted access. Repeat that access if it did.
=============================  ==================================================================================

Address the block's stop by the hop count, that is the number of stops on the ring before it, which the package
sets.

Power and IR drop
-----------------

The power and drop figures are in the table of section Clocks. Power is taken at TT from the switching activity
of the testbench's workload run (Router plan, section Throughput), which is the specification's peak workload.
Each tile copy is counted at the tile run's power.

Router plan, section Power, scales the specification's static IR limit to the workload's power and shares it
between the levels. The top's share runs from the bumps to the tile's M6 pins, and the tile's share from those
pins to its cells. The two drops add at each tile instance, and ``make ir-sum`` holds their sum to the whole
budget at all eight instances. The run records IR drop maps, one for each release, show both rails at both
levels.

The analysis holds each bump at the nominal voltage. Any drop in the bumps, the package or the chip's own
supply comes on top of these figures and is not part of the block's budget.

Scan
----

The block has 17 scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 run on ``clk``, each through
four tile chains and a share of the top's ``clk`` flops. Chain 16 holds the ``ring_clk`` flops alone. Router plan,
section Scan, gives which tile chains each top chain passes. Every flop is a scan flop, every clock gate passes
the clock while ``scan_en`` is high, and no chain mixes clocks, so the chains need no lockup latches.

To shift the chains:

1. Run ``clk`` and ``ring_clk`` at the shift period of Router plan, section Clocks and modes, and hold ``scan_en``
   high for the whole load.
2. Present each chain's bit on ``scan_in[c]`` before the rising edge and sample ``scan_out[c]`` after it.
3. Shift as many cycles as the longest chain has flops. Router plan, section Scan, derives the chain sizes and
   the time of one load.
4. Take ``scan_en`` low for the capture cycles.

The chains are stitched through the flops' inverting outputs, so a chain can invert what it carries.
``make scan`` lists each chain's length and inversion from the final netlists
(``build/scan/router/chains.log``, and ``build/eco/scan/router/chains.log`` for release 1.1 in ``make
eco-signoff``) and shifts random bits through every chain of both levels in the simulator.
The project writes no test patterns.

Hand-off views
--------------

``make handoff`` builds the views of release 1.1 into ``build/handoff/`` from the ECO build. It takes the tile's
final stage from ``build/router_tile_eco/final``, the top's from ``build/router_eco/final``, and the IR drops and
verdicts from the sign-off runs ``router_tile_eco`` and ``router_eco``. Run it after ``make eco-signoff``, which
builds those stages and runs both sign-offs. For the views of release 1.0, set ``HANDOFF_RELEASE=1.0`` and point
``HANDOFF_TILE_FINAL``, ``HANDOFF_TOP_FINAL``, ``HANDOFF_TILE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` at the 1.0
folders (``build/router_tile/final``, ``build/router/final``, ``build/signoff/router_tile`` and
``build/signoff/router``). The timing views cover the corners SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C).

=================  ==========================================  ===========================================
view               tile ``router_tile``                        top ``router``
=================  ==========================================  ===========================================
layout             GDS                                         GDS with the tile's layout merged in
abstract           LEF: outline, pins, M6 supply pins and      LEF: outline, pins and M9 supply straps
                   blockages
timing             Liberty at SS, TT and FF                    Liberty at SS, TT and FF
netlist            routed netlist, scan stitched               routed netlist, the tiles as instances
parasitics         SPEF of the routed tile                     SPEF of the routed top
constraints        SDC for ``func`` and ``shift``              SDC for ``func`` and ``shift``
chip constraints                                               bounds of the reset pins (``router.chip.sdc``)
IR drop                                                        maps of VDD and VSS at both levels
=================  ==========================================  ===========================================

The tile's views, the top's netlist and the top's GDS, which holds the tile's layout, are copied from the final
stages. A manifest beside the views gives the size and SHA-256 hash of each file, the release, the commit that
built them and the sign-off run that judged each level. Check the hashes against the manifest when you take the
views over.

Against release 1.0, the tile's LEF, the top's LEF and netlist, and the ``func`` SDC files of both levels are the
same files. The tile's GDS, netlist, Liberty and SPEF are new. The top's GDS holds each kit cell once under its
own name, where the 1.0 stream held 70 renamed copies of kit cells and vias inside ``router_tile`` (run record
Hand-off views, section Kit cells in the top's GDS). If your LVS mapped those copies back to the kit's names, it
no longer needs to. The top's Liberty views time the new tile and carry no check on the reset pins (section
Reset pins in the timing view).

The Liberty views of both levels are written from the extracted final layouts, one corner a session, with the
functional constraints less their driving cells, and they include the clock tree. The SDC files are written from
the project's constraints on the routed netlist. Their port budgets count from the register at the mean clock
arrival, which each file names as its reference pin, so the files stand alone.

Reset pins in the timing view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints bound ``rst_n`` and ``ring_rst_n`` to one ``clk`` period (676 ps) from the pin to the first stage
of the pin's synchronizer, without clock latency, and give them no hold requirement. Both modes have the same
bounds. A Liberty view cannot hold such a bound, and the view writer leaves out every exception that ends inside
the block. The views of release 1.0 therefore timed each reset pin as a synchronous input of its clock, with a
hold time and with the clock tree's latency to the synchronizer taken off the setup time. Compared with flat
timing of both netlists (``make handoff-arcs``), a chip bound of 676 ps on the pin left the chip's path that
latency more than the block allows, and the hold time asked for a hold that the pin does not need. The table
gives the chip's share of the bound and the hold time at the pin.

==============  ======================  ============  ========  ============  ========
pin             figure                  1.0 view, SS  flat, SS  1.0 view, FF  flat, FF
==============  ======================  ============  ========  ============  ========
``rst_n``       chip's share of 676 ps  1043.7 ps     628.6 ps  905.0 ps      648.5 ps
``rst_n``       hold time at the pin    461.4 ps      none      287.4 ps      none
``ring_rst_n``  chip's share of 676 ps  680.4 ps      637.0 ps  680.3 ps      653.9 ps
``ring_rst_n``  hold time at the pin    41.3 ps       none      27.9 ps       none
==============  ======================  ============  ========  ============  ========

The 1.0 bounds were optimistic by 415.1 ps on ``rst_n`` and 43.4 ps on ``ring_rst_n`` at SS, and the hold times
were pessimistic by their whole value. From release 1.1 the views carry no check on either reset pin, and
``router.chip.sdc`` bounds your path to each pin by what the block leaves of the period at SS: 628 ps to
``rst_n`` and 637 ps to ``ring_rst_n``. Set ``router_instance`` to the router's instance name and read the file
in every analysis of the chip, in both modes. The bounds come from the slow corner, so at FF they are 17 to 21 ps
tighter than the block needs. The reset pins need no hold check.

The other exceptions of the constraints bound the crossings between ``ring_clk`` and ``clk`` (the request, the
acknowledge, the core reset state, the access fields and the read data). They start and end at registers inside
the block, so no arc of the view depends on them. The ring ports' arcs agree with flat timing within 0.4 ps at
both corners. ``scan_en`` has no arc, because both modes hold it constant.

Derivative at D = 4
-------------------

The derivative (release 2.0) is release 1.1's function with ``BUFFER_DEPTH`` = 4 (Router plan, section
Derivative at D = 4). You integrate it as you integrate release 1.1, with the differences below.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 612.036 by 359.910 um (220,278 um2), with tiles of 136.08 um in two rows of four, channels of
11.736 um and a spine of 61.56 um. The bump grid is that of section Bump map; 84 bumps lie inside the outline,
and every tile has nine of them over it, five of one rail and four of the other (Router plan, section Bumps at
each tile). The top's ports keep their edges. In each tile the link pins lie in the
first 60% of the outer edge, link 0 in the first 30% and link 1 in the next, counted from the corner that
faces the die's west edge in tiles 0 and 4 and its east edge in tiles 3 and 7 (the tiles are mirrored). The
corner tiles' global ports therefore reach their pins over margin wires of at most about 96 um, where the 1.x
pin order left up to 150 um.

Links between depths
~~~~~~~~~~~~~~~~~~~~

A global link can join a router of release 1.x (D = 3) to the derivative (D = 4). The link layer keeps the rules
of Router interface, section Link signals, at both ends, and each side follows section Credits at its own
depth. While a port is down its
input holds D credits on every VC, and after link-up it returns them, ``4 * D`` in all. An output's count starts
at zero at link-up and counts the credits that the far end returns, up to its own D. Each lane therefore starts
with the smaller of the two depths, and neither router sends more flits into a lane than the far buffer holds.

The derivative facing a 1.x router receives three credits a lane and uses all three. Its credit level on that
port then reads 2 with no traffic (12 of its 16 credits held), so in route mode 0 a head whose minimal port is
that link takes the Valiant route whenever the Valiant port reads 0. Route mode 1 avoids these detours, but it
also turns off every adaptive choice of that router.

A 1.x router facing the derivative receives four credits a lane. Its count saturates at 3 and drops the fourth,
which leaves one slot of each lane in the derivative's buffer unused until the link comes up again. The 1.x
output unit's assertion ``no_credit_beyond_depth`` fires on every dropped credit, at most once a lane at each
link-up, so expect it, and only it, on the output units of such ports when you simulate a 1.x router in the
chip. In the derivative's RTL that check is an assertion on every port whose far end has the router's own depth
and a cover on each port named in the macro ``ROUTER_DEEPER_FAR_ENDS``, a 16-bit mask by port number (bit 15
for ``global4``). Define it in your simulation for the ports that face a deeper router. It reaches the checks
alone and changes no netlist.

The testbench checked both cases with far ends of the other depth on the five global links (``make
link-depth``, run record Derivative: depth range and links between depths). Neither case was run against a
second router's RTL, a netlist or a link layer.

Reference pins of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SDC file of the hand-off counts its port budgets from one register clock pin per clock, named with
``-reference_pin``, which stands for the mean clock arrival at the level's registers. The hand-off session picks
that register at SS. Use the same file of a mode at every corner: on the derivative's views the SS pins lie
0.57 and 0.88 ps from the tile's mean at TT and FF, and 1.69 and 2.49 ps from the top's, against sign-off's
window for port registers of 5% of the period (33.8 ps). A session that chose at all three corners together
moved the pins by at most 2.5 ps, and it was not kept, so that releases 1.0 and 1.1 keep their files (run
record Hand-off views of the derivative at D = 4).

Checked and not checked
-----------------------

The ``make eco-signoff`` run that gave the 1.1 figures above built the 1.0 databases (equal to the signed-off
ones byte for byte) and the ECO of both levels, and checked the 1.1 layouts as follows (Release 1.1 functional
ECO, section Sign-off):

* Both levels pass the sign-off command whole with their ECO configurations (``router_tile_eco``, 28 checks,
  and ``router_eco``, 30 checks, SIGNOFF PASS). It covers the testbench on RTL and netlists, coverage, mutants,
  equivalence, clock-domain crossings, setup and hold in both modes at SS, TT and FF on extracted parasitics
  with 5% OCV, the port budgets, slew, capacitance and fanout, placement, routing, the power grid, static IR
  drop, DRC and LVS. Its frozen table and goals hold each level to the 1.0 design that it starts from, with the
  ECO's size bounded at the tile and no cell added, removed or resized at the top.
* The project's own checks pass: the twelve testbench runs on the patched RTL (``make eco-bench``), the draw
  generator's figures (``make lfsr-check``), the four-state run from reset (``make xcheck``), flat timing of
  both levels in both modes at SS and FF (``make flat-timing``), the floorplan and scan targets (``make checks``,
  35 of 35), a shift through all 8 tile chains and all 17 top chains (``make scan``), equivalence of both routed
  netlists to the patched RTL (``make equiv``), the top's DEF and netlist equal to 1.0's byte for byte (``make
  eco-top-unchanged``), and the IR drop summed at each tile instance with its maps (``make ir-sum`` and ``make
  ir-maps``).
* ``make handoff`` in the same clone right after that run wrote 44 files from the ECO build and passed all 18
  of its read-back checks (run record Hand-off views, section Release 1.1 build (development)).
* Release 1.1 (commit 1555272, tag ``v1.1``): ``make eco-signoff RELEASE=1`` in a fresh clone passed every
  step above again, with both sign-off runs under the release bars (``router_tile_eco``, 29 checks, and
  ``router_eco``, 31 checks, SIGNOFF PASS, each figure within the record). ``make handoff`` in that clone wrote
  the same views, and ``make handoff-arcs`` compared the 1.1 top's view with flat timing of the 1.1 layouts at
  its reset and ring pins (run record Hand-off views, section Release 1.1).

Not checked, or not met:

* ``make handoff-arcs`` compares only the reset and ring pins of the top's view with flat timing, at SS and FF.
  No arc of the link ports or of the tile's views was compared, and the other hand-off checks time the views
  with a harness only.
* On the derivative's views two hold arcs of the ring pins are optimistic against flat timing: the view asks
  1.9 ps (SS) and 0.6 ps (FF) less hold time at ``ring_in_data[5]`` and gives the earliest ``ring_out_data[29]``
  1.5 ps (SS) later (run record Hand-off views of the derivative at D = 4, section Layouts on the 136.08 um tile).
  Keep 2 ps of hold margin on the ring pins when you time them with the view.
* ``make mutant-proofs`` was not run again for 1.1. The survivors of the 1.1 sign-off runs (tile mutant 14,
  top mutants 17 and 94) are the 1.0 mutants 14, 16 and 94, whose equivalence it proved on the 1.0 RTL, for
  the top's two only within the output unit.
* The reference pins of the hand-off SDC files are chosen at SS only. Sign-off chooses them again at each
  corner, so at FF the files may count a port budget from another register than sign-off does. On the
  derivative's views the SS pins lie at most 2.49 ps from the mean at FF, against a window of 33.8 ps (section
  Reference pins of the constraints).
* The three SPEF files of each level hold the same values, because the kit has one set of extraction rules.
  Only the Liberty views differ by corner.
* Sign-off's DRC deck ran on 36 of the tile's 144 windows and 363 of the top's 1,815. Its LVS traced the
  metal and vias to the cells' pins and extracted no device, because the kit has no LVS deck.
* No test patterns were generated, so fault coverage is not known.
* The IR analysis is static. The drop outside the bumps and any dynamic drop were not analysed.
* The block was simulated only with the testbench's own link partners and ring master, which follow the rules of
  Router interface, and never with a link layer, a PHY or another router.
