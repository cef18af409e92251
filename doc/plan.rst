Router plan
===========

The router is the Dragonfly group router of the fabric chiplet. It switches 72-bit flits between 16 links:
four terminal links to compute chiplets, seven local links to the other routers of the group and five global
links to other groups. The switch is a tiled crossbar of eight identical hardened tiles in two rows of four.
Each input broadcasts on the row bus of its row, each tile buffers what it receives from the eight row inputs,
and a subswitch in each tile forwards flits on column channels to the four outputs of its tile column. The block
is built in the ASAP7 PDK for a 676 ps clock (1.48 GHz) at the slow corner and contains no macros.

You find the ports, the flit and header bits, the routing rules at cycle level and the register map in Router
interface, and how to integrate the block in Integration notes. This plan gives the architecture and derives
its sizes, budgets and margins.

Levels and names
----------------

=====  ===============  ============================  ==================
level  module           instances                     cell estimate
=====  ===============  ============================  ==================
top    ``router``       1                             25,000 of its own
tile   ``router_tile``  ``u_tile0`` to ``u_tile7``    38,000 each
=====  ===============  ============================  ==================

Both levels are hardened and signed off under their module names. The tile is instantiated without parameter
overrides, so it learns its place from the strap input ``tile_index``, which the top ties to the instance number.
The buffer depth D is ``BUFFER_DEPTH`` in the package ``router_pkg``. It is 3 as built, and the accepted range is
2 to 5. D = 2 takes about a third off the total cell count.

Tile placement
--------------

Tile ``t`` lies in column ``t mod 4``, counted from the west, and row ``t / 4``, with row 0 on the north side.
Router interface, section Port numbers, gives the unit and tile of each port.

====  ======  ===  ===========  ============================  =================
tile  column  row  orientation  unit 0, unit 1                top edge of links
====  ======  ===  ===========  ============================  =================
0     0       0    R0           ``global0``, ``global1``      west
1     1       0    MY           ``terminal0``, ``terminal1``  north
2     2       0    R0           ``terminal2``, ``terminal3``  north
3     3       0    MY           ``global2``, ``global3``      east
4     0       1    MX           ``local0``, ``local1``        south
5     1       1    R180         ``local2``, ``local3``        south
6     2       1    MX           ``local4``, ``local5``        south
7     3       1    R180         ``local6``, ``global4``       south, east
====  ======  ===  ===========  ============================  =================

Row 1 is mirrored about the x axis, so each tile has its outer edge, which carries the link pins, at the die
edge and its spine edge at the spine. Columns 1 and 3 are also mirrored about the y axis, so the two tiles on
either side of a channel face it with the same logical edge. A tile receives four row buses on its logical west
edge and the other four on its logical east edge, and it launches one of its two row buses from each edge. The
four row buses in a channel are therefore shared by both tiles that face it, with one vertical wire per bit.

The ring, the clocks, the resets and the scan ports sit on the west edge beside the spine, except the scan
ports of the chains through tile columns 2 and 3, which sit on the east edge nearer the ends of their chains.
``global4`` leaves tile 7 at its outer edge and runs in the south margin to the east edge. Integration notes,
section Outline and pins, gives the edge, span and layers of every top pin.

Pipeline
--------

Each stage is one register. The first and last stages sit at the outer edge of the tile, and the two spine
stages are in the top.

=====  ===============================================================  =======================
stage  register                                                         level and place
=====  ===============================================================  =======================
1      link input register                                              tile, outer edge
2      input VC buffer, written with the routed head flit               tile
3      row bus launch register, after VC arbitration                    tile, east or west edge
4      row bus spine register                                           top
5      row buffer of the destination tile                               tile
6      column channel register, after the subswitch                     tile, spine edge
7      column channel spine register                                    top
8      column buffer                                                    tile
9      link output register, after output VC allocation                 tile, outer edge
=====  ===============================================================  =======================

Nine registers, with no buffer bypassed, give the no-load latency of Router interface, section Latency, one
cycle inside the specification's limit of 10. The subswitch cycle, from the row
buffer to the column channel register, is the critical path of the block. Its VC pick in each row input, its
pick at each column output and the pointer update all fall in one cycle, and the latency limit leaves no stage
to split it. The round-robin turns at the output VCs (section Units, Subswitch) are registered a cycle ahead and
only gate which lanes are eligible, so they add no stage.

Units
-----

Input unit (two a tile)
  Each VC has a FIFO of D flits. A head flit is routed as it is written (stage 2), and its FIFO entry also holds
  the route (destination column, column output and output VC), which the body flits of the packet reuse. A
  round-robin arbiter launches one flit a cycle from a VC whose destination row buffer lane has a credit. A
  16-bit maximal LFSR, seeded from the port number, gives the random intermediate group. From release 1.1 its
  polynomial follows the own router number and the own group is added into each step (Router interface, section
  Intermediate group draw).

Row buffer (eight a tile)
  One per row input of the row, with a lane of D flits per input VC. Only the tile in the destination column of
  the flit writes it, and each pop returns a credit to the source input through the spine.

Subswitch (one a tile)
  Eight row inputs go to four column outputs, which are the two output units of this tile and the two of the
  other tile in its column. A lane is eligible when its column buffer lane has a credit and the output VC at that
  column output is free or already held by the same row buffer lane. A head takes the hold and its tail frees it,
  so two packets never interleave on one output VC. A head that waits for a held output VC is not a requester,
  so each column output and output VC keeps its own round-robin turn among the row inputs whose heads wait for
  it, moved past each row input that takes it. The turn is registered a cycle ahead, which keeps it off the grant
  path. The cost is one cycle in which nobody may take the output VC after a take while others wait.

Output unit (two a tile)
  A column buffer with a lane of D flits for each source row and output VC. Each downstream VC is given to one
  lane from head to tail, in turn between the two source rows whose heads wait for it, and a round-robin
  arbiter sends one flit a cycle on a VC with a downstream credit. The unit reports its occupancy level and
  credit level to the top.

Top
  The spine registers each signal between tiles once: row buses, row credits, column channels, column credits,
  the congestion vector, the configuration signals and the tile reset. The top also folds the congestion vector
  and contains the ring stop, the registers and the counters. Link ports run straight from the top pins to the
  tile pins with no logic.

A tile holds 14 buffers (two input units, eight row buffers and two output units with two source rows each) of
four lanes of D flits, 56 D flits in all. At D = 4 that is 224 flits or 16,128 flit bits.

Flits
-----

A flit is 72 bits, 64 of payload and 8 of control (VC, head, tail, abort and three spare bits). A head flit
carries the header in its payload: destination group, router and terminal, the Valiant intermediate group, the
routing phase and the global and local hop counts. The bit positions are in Router interface, section Flit
format.

Routing
-------

Each input unit holds its own copy of the destination-group table, 64 entries of a valid bit and an output port,
which one ring write sets in all 16 units at once. The head flit reads its table twice, once for its target group
and once for the drawn intermediate group, in the cycle in which it is written into its VC buffer.

Progressive adaptive routing (PAR) compares the minimal and the Valiant route at the source router and again at
the next router of the source group, but only while the packet is still minimal. It diverts when the minimal
port's congestion level reaches twice the Valiant port's plus a bias of 2 levels (``PAR_THRESHOLD`` in
``router_pkg``). A Valiant choice writes the phase and the intermediate group into the header and is never
evaluated again, so a third source-group hop cannot happen. Router interface, section Routing, gives the exact
rule, the legal draws, the route modes and the discard of a packet whose entry is invalid.

The output VC follows the port's class and the hop counts (Router interface, section Routing, gives it for
each class). Written as Lk for VC k on a local link and Gk for VC k on a global link, every legal path then climbs
the order L0, L1, G0, L2, G1, L3 (minimal L0 G0 L2, Valiant L0 L1 G0 L2 G1 L3). All buffers in the router are split
into per-VC lanes, row buffer lanes by input VC and column buffer lanes by output VC, so a flit waits only for a
lane of its own class or a higher one. The order has no cycle, so no deadlock can form while the tables are
consistent as Router interface, section Routing, defines it. The Murphi models and the static path-shape check of
``make model`` cover this rule.

Identity in the draw
~~~~~~~~~~~~~~~~~~~~

In release 1.0 port ``p`` of every router runs the same generator sequence from reset, so routers that leave
reset together divert their Valiant packets to the same intermediate group in the same cycle, and the global links
towards one group take that traffic at once. Release 1.1 gives each router number its own feedback polynomial
and adds the own group into each step (Router interface, section Intermediate group draw). The reasons for this
form are:

- The draw index is bits 5:0 of the next value, which are bits 6:1 of the present one. The table read behind it
  had 34 ps of setup slack at SS in the 1.0 layout, so nothing may be added there. In the 1.1 layout it is the
  tile's worst path in the flow's final report, at +3.4 ps, because the index bits now also drive the flip's
  compare (Release 1.1 functional ECO). Feedback and group word
  reach only bits 15:6, and the index stays a plain wire into the table's read register.
- Adding a word into a shift register of one polynomial only moves each router along the same sequence, by a lag
  that the times of its reset and IDENTITY write decide. Routers of one group, which can share a package reset
  and be written together, therefore get different primitive polynomials, whose sequences agree over no more than
  32 cycles in a row. There are 35 primitive polynomials of degree 16 with feedback only into bits 15:6, too few
  for all 512 identities, so the group enters as the added word.
- For a fixed identity the step is a permutation with one fixed point. A unit whose identity changes in mid-run
  could land on it and stop, so a generator that holds its fixed point flips bit 15. The compare is of the
  generator's own two values, inside the unit, and the flip leaves bits 5:0 alone, so the draw and its table
  entry stay paired. Taking the fixed point into one cycle of 65,536 values, which would also keep two ports from
  ever joining, needs a second compare two steps ahead: in the functional ECO that path missed the clock by
  154 ps at SS, so the flip stays alone and the six identities that allow a join are listed in Router interface.
- The table's draw read register already takes a write to the same entry in its cycle, as in release 1.0, so
  the draw sees the table as the head's other lookups do.
- The generator is never reloaded, so no compare with the tile's configuration pins is needed, no flip-flop is
  added, and the scan chains stay as they are. Identity 0 steps as release 1.0 does.

Congestion vector
~~~~~~~~~~~~~~~~~

Each output unit reports an occupancy level from the flits held in its column buffers and a credit level from
the downstream credits it lacks. The top folds them into one level per port and takes the credit level into
account only at global ports, because the backlog of a global link shows mainly in its missing credits. The
vector of 16 levels is registered in the top and again in each tile before routing uses it. The formulas and the
delay are in Router interface, section Congestion.

Credits
-------

All buffers are protected by credits, one per flit slot of a lane.

* The input unit holds row buffer credits per destination column and input VC, and the subswitch holds column
  buffer credits per column output and output VC. Both reset to D.
* At a link input, a pending credit count per VC returns one credit a cycle, round robin, so start-up credits
  and live credits share one path.
* At a link output, a credit count per downstream VC counts only while ``link_up`` is high and saturates at D.
  An assertion flags a credit beyond D on a port whose far end has the same depth.

Router interface, section Credits, gives when the link counts are set, cleared and counted.

An internal credit returns through six registers (launch, spine, buffer write, pop with credit, spine and
counter), so the next launch that it allows comes no sooner than six cycles after the one that used it. One lane
alone therefore carries at most D flits every six cycles, and full rate needs traffic on more than one lane.

Port state
----------

The top makes ``ready`` from the core reset and the route enable bit of CONTROL, broadcasts it to the tiles as
``port_enable``, and each tile drives ``link{u}_ready`` from a register of it. Because the link layer raises
``link_up`` only while the partner is ready, a port is up only when both routers can take traffic. Router
interface, section Port state, gives what a port does while it is down.

The input unit closes a VC whose packet has already launched its head with one aborted tail flit that follows
the packet's route. The output unit keeps a drop flag in each column buffer lane, set when a non-tail flit is
discarded or when the port goes down while the lane holds its downstream VC, and cleared when a tail is
discarded. A lane with its flag set keeps discarding after the port is up again, so a downstream VC resumes only
at a head flit.

The route enable bit is written last, after IDENTITY and the tables. Until then ``ready`` is low on all ports, so
no partner sends a flit that could read an unwritten table entry.

Resets
------

Each reset pin is synchronized in its own domain by two flops and then acts as a synchronous reset. The tiles
receive the synchronized core reset as their ``rst_n`` through one spine register. Only control state is reset,
and buffer storage is not. Router interface, section Clocks, resets and test, gives what each reset does alone
and its minimum length, which the rest of this section derives.

Both minimums assume that both clocks are running. Each is built up from the worst-case delays of the
synchronizers and the handshake, counted in cycles of each clock, and the tables also give them at the functional
periods, ``clk`` at 676 ps and ``ring_clk`` at 8 ns. A synchronizer can lose one sampling edge when its input
changes near the edge, so it is counted as three cycles of its clock.

The core reset must clear the ``clk`` registers for at least three cycles and must outlast the cancel of an open
ring access, so that both sides of the handshake are idle when the core leaves reset.

====================================================================  ==================  ===========
core reset step                                                       cycles              functional
====================================================================  ==================  ===========
``rst_n`` through the core reset synchronizer                         3 ``clk``           2.0 ns
core reset state through the stop's synchronizer into ``ring_clk``    3 ring              24 ns
stop cancels the open access and drops the request                    1 ring              8 ns
dropped request through the core side's synchronizer                  3 ``clk``           2.0 ns
three cycles of reset at the synchronizer output                      3 ``clk``           2.0 ns
total                                                                 9 ``clk``, 4 ring   38 ns
====================================================================  ==================  ===========

At the functional periods the total, rounded up to six ring cycles, gives 48 ns, with 10 ns of margin, more than
one ring cycle. At slower clocks, such as a ``clk`` on a tester or both clocks in ``shift``, the total in cycles
can be longer than 48 ns, so Router interface gives both. The tiles take the reset two registers after the
synchronizer output, the spine register and their own first register. Three cycles at the output hold every spine
register clear, the counters' included, until the tiles have cleared their outputs, so no flit, credit or count
from before the reset reaches a freshly reset tile or counter.

The ring reset must show at the synchronizer output for two cycles and must outlast the core side's answer to
the dropped request, so that the stop does not leave reset with a stale acknowledge. The stop's acknowledge
synchronizer is reset with the stop and samples again only after the pin has risen, so the acknowledge must be
low by the rise.

====================================================================  ==================  ===========
ring reset step                                                       cycles              functional
====================================================================  ==================  ===========
``ring_rst_n`` sampled, one edge lost                                 1 ring              8 ns
two cycles at the synchronizer output, in which the request drops     2 ring              16 ns
core side drops the acknowledge                                       4 ``clk``           2.7 ns
total                                                                 3 ring, 4 ``clk``   26.7 ns
====================================================================  ==================  ===========

At the functional periods the total, rounded up to four ring cycles, gives 32 ns.

Register ring
-------------

The ring stop runs on ``ring_clk`` and passes each word on one cycle later. It never holds a word, because the
ring has no back pressure, so it answers in the word itself. It passes an addressed word on accepted when it
starts an access or answers a fetch, and busy while it cannot, and the ring master retries a busy word. A read
leaves its result in a read data register for a later fetch. Router interface, section Register ring, gives the
word, the statuses and the access status.

An accepted access crosses to ``clk`` through a four-phase request and acknowledge handshake. The request and the
acknowledge each pass a two-flop synchronizer, the address, op and write data stay in ring-side registers while
the request is high, and read data stay in a core-side register while the acknowledge is high. Counted in ring
cycles from the edge that passes the accepted word on and raises the request:

==========  =============================================================================================
ring edge   event
==========  =============================================================================================
0           the stop passes the word on as accepted and raises the request
before 1    the core side sees the request within 3 ``clk`` cycles, performs the access and raises the
            acknowledge
1, 2        the acknowledge passes the stop's synchronizer
3           the stop captures the read data and drops the request
before 4    the core side sees the request fall and drops the acknowledge
4, 5        the falling acknowledge passes the stop's synchronizer
6           the stop sees the handshake idle
==========  =============================================================================================

The handshake takes six ring cycles as long as each core-side half finishes inside one ring cycle (11 ``clk``
cycles), which a table read, the longest access, does with room to spare. A timer in the stop answers busy for
``RING_ACCESS_SPACING - 1`` = 7 ring cycles after an accepted access, which covers the handshake with one ring
cycle to spare. Accepted accesses are therefore at least 8 ring cycles (64 ns) apart. Because the timer and not
the handshake sets the spacing, the outcome does not depend on the phase of the two clocks.

A core reset cancels an open access. A cancelled write leaves no effect, because the core reset clears whatever it
may have written, and after its reset the core side ignores a request that it has not seen low, so a write
accepted around a core reset is never performed into freshly cleared tables.

The register map (the destination-group table, CONTROL, IDENTITY, TABLE_SELECT and the counters) is in Router
interface, section Registers.

Clocks and modes
----------------

============  ============  ============  ===========================================================
clock         ``func``      ``shift``     reaches
============  ============  ============  ===========================================================
``clk``       676 ps        10 ns         both levels, the flit paths, the registers and counters
``ring_clk``  8 ns          10 ns         the ring stop in the top only
============  ============  ============  ===========================================================

In ``func`` ``scan_en`` is 0, and in ``shift`` it is 1 and both clocks run at 100 MHz. The two clocks are
asynchronous, and each path between them passes a synchronizer or is held stable by the handshake. Such paths
are bounded by a maximum delay of one ``clk`` period (676 ps) instead of being cut.

=======================  ================================================
item                     value
=======================  ================================================
setup uncertainty        20 ps
hold uncertainty         8 ps
on-chip variation        5% on cells and nets
setup corner             SS, 0.63 V, 100 C
hold corners             SS, 0.63 V, 100 C, and FF, 0.77 V, 0 C
=======================  ================================================

Scan
----

All flops are scan flops (SDFH). Each buffer write is clock gated by an ICG whose test enable is ``scan_en``,
so the gated flops shift. Clock gates, synchronizers and reset synchronizers are instantiated only through their
wrapper modules. Chains are stitched by location after the first global placement.

=========  ======  =================================================================================
level      chains  contents
=========  ======  =================================================================================
tile       8       the tile's flops, about 2,300 each at D = 4
top        17      chains 0 to 15 each pass through four tile chains (chain ``2t + h`` through
                   chains ``4h`` to ``4h + 3`` of tile ``t``) and a share of the spine's ``clk``
                   flops. Chain 16 holds the ``ring_clk`` flops alone.
=========  ======  =================================================================================

The top's ``clk`` flops, about 5,300 (mostly the spine registers and the counters), add about 330 to each
chain. A top chain therefore holds about 4 x 2,300 + 330 = 9,500 flops, and one load takes about 95 us at the
10 ns shift clock. As built at D = 3 the tile has 15,715 flops, about 1,960 a chain, and the top 5,454 scan flops
in all, so a top chain holds about 4 x 1,960 + 340 = 8,200 flops and one load takes about 82 us. ``make scan``
prints the exact length of each chain. Section Derivative at D = 4 gives the chains at D = 4.

Floorplan
---------

Tile
~~~~

The tile is square at 64% utilization of its final cell area, with scan, clock tree and repair included. At
D = 4 the tile has about 18,500 flops (16,128 buffer bits with the tables, pipeline registers and control) and
about 19,500 logic cells. With the SDFHx1 scan flop (1.35 by 0.27 um, 0.3645 um2) and logic cells of about
0.1 um2 that is

* 18,500 x 0.3645 + 19,500 x 0.1 = about 8,700 um2 of cells,
* 8,700 / 0.64 = about 13,600 um2 of outline,
* a side of about 117 um, planned as 120 um.

Synthesis at D = 4 gives more cells and area than this estimate (section Derivative at D = 4).

As built at D = 3 the tile synthesizes to 34,079 cells, 15,715 of them flops, and places 8,753 um2 of cells after
scan, clock tree and repair (the final report). At 64% that needs 13,677 um2, and the side is rounded up to
118.8 um, a multiple of 2.16 um (rows and the M2 and M4 pitches), for 63.2% utilization of the 13,858 um2 core. The side is derived again
from each synthesis, which the record Tile synthesis and buffer depth keeps. The input and output units lie along
the outer edge, and the row buffers, the subswitch and the column buffers lie on the spine side near their pins.
Row bus pins sit on the east and west edges within about 30 um of the spine corner.

Spine
~~~~~

In ASAP7 M7 is vertical and M8 is reserved for power, so no top signal can run east to west over a tile. The row
buses of both rows therefore run in the spine on M2, M4 and M6. A cut through the spine crosses the 16 row buses
of 79 bits (valid, flit, destination column, column output and output VC), 1,264 wires, the row credits and the
broadcast congestion, configuration and counter signals, about 1,500 wires in all. M2 has 7 tracks in each
0.27 um cell row, M4 a 48 nm pitch and M6 a 64 nm pitch, which is about 62 horizontal tracks per um. A spine of
60 um has about 3,700 tracks, so the row buses use about 40% of them. The rest serves the M2 rails, the pins of
the spine registers and the vias of the column channels, which cross the spine vertically on M3, M5 and M7 under
the power straps. The spine is a band for placement and routing, not a plain channel.

A west row bus reaches the tiles' west edges, at the die's west and east margins and in the middle channel, and an
east row bus the two outer channels. The wire from a bus's source pin to its spine register runs beside the
register's own wires wherever the register stands away from the source, so each register stands beside the mouth
that its source faces, on the source's side, on its row's half of the spine. Held in the middle of the die instead,
the registers doubled the spine's wires between the outer channels and the middle, up to 3,200 nets across one cut
against about 2,250 tracks on M4 and M6, and the top did not route (record Top scan, clock tree and routing). A bus
whose source lies at a die margin has its register just past the first channel's mouth, about 330 um from its
farthest sink.

Each row bus bit runs as a trunk along its row's half of the spine, with a BUFx12f tap on the register's side of
each channel or margin that it reaches and a BUFx12f every 120 um between. A 120 um stage on M4 or M6 takes 65 to
75 ps at SS, which fits the 450 ps that the top has for a register and its wire to the farthest pin. On M2 the same
stage took about 130 ps, so the global route leaves a third of M2's tracks in the spine to the cells.

Channels
~~~~~~~~

The channels between tile columns are 12 um wide and carry no power straps. Each wire between a row bus pin and
the spine turns south or north inside a channel. A 12 um channel has about 770 vertical tracks (333 on M3 at
36 nm, 250 on M5 at 48 nm and 187 on M7 at 64 nm). With the shared row buses a channel mouth carries four received
buses (316 wires), the two buses launched into it (158) and the row credits of both tiles (48). That is 522
wires, planned as about 550 (71% of the tracks) to allow for detours. The top's first global route must confirm
this before anything else is built on the floorplan.

Die
~~~

The global links of tiles 0 and 3 run to the west and east edges in a north margin of about 10 um, and
``global4`` in a south margin of the same size. The west and east margins, about 15 um, carry the outer row
buses and the pins. The die is then 4 x 120 + 3 x 12 + 2 x 15 = 546 um wide, planned as about 560 um, and
2 x 120 + 60 + 2 x 10 = 320 um high. At 560 um the tile side can grow to about 123 um before the die widens.
The height has no such margin and grows by 2 um for each um of tile side.

As built with the 118.8 um tile, the floorplan script derives each band from the wires that cross it. It counts the
tile's pins on each edge, fills the tracks of the layers that cross the band to at most 70%, because the wires must
also turn and reach pins, and rounds the width of an upright band up to the site width (0.054 um) and that of a
band across up to the row height (0.27 um). M3, M5 and M7 give 64.2 upright tracks per um (pitches of 36, 48 and
64 nm), and M4 and M6 give 36.5 across, with M2 left to the cells. A link unit has 154 pins, and a tile edge that
faces a channel has 419, of which 316 are the row bus inputs that both facing tiles share.

============================  ==================================================  ==================  ============
band                          wires across it                                     derived at 70%      as built
============================  ==================================================  ==================  ============
channel                       316 shared + 2 x 103 own = 522, upright             11.61 um            11.74 um
spine                         2 x (632 row bus + 96 credit) + 79 broadcast        60.21 um            61.56 um
                              = 1,535, across
north and south margins       two links of a corner tile, 2 x 154 = 308, across   12.15 um            12.15 and
                                                                                                      14.04 um
west and east margins         308 link wires + 419 outer row bus edge pins        16.20 um            16.27 and
                              = 727, upright                                                          16.24 um
============================  ==================================================  ==================  ============

The script then moves each tile column and row up by at most a few tracks, so that the tile pins land on the
top's tracks, and keeps every channel at or under 12 um. That gives the built widths above and a die of 542.916
by 325.350 um (176,638 um2).

Power
-----

VDD and VSS microbumps alternate in a checkerboard at a 50 um pitch. Bump ``(i, j)`` is at ``(25 + 50 i, 25 + 50
j)`` um from the lower left corner of the die and is VDD where ``i + j`` is even. Only bumps whose 20 um pad lies
inside the outline are used. On a 560 by 320 um die that gives 11 columns and 6 rows, 66 bumps, 33 on each rail.
The M8 and M9 straps alternate between VDD and VSS every 5 um, so that each pad covers two straps of its own rail,
and each bump is modelled as the sources on those straps inside its pad.

The top grid uses M7 straps that land on the tile's M6 straps, with M8 and M9 above. The tile grid uses M1 and M2
rails and M5 and M6 straps, and its power pins are its M6 straps. A tile covers about 5.8 bump sites, so it is fed
by about three bumps of each rail. The tile pitch of 132 um is not a multiple of 50 um, and the rows are 180 um
apart, so the four columns sit at offsets of 0, 32, 14 and 46 um against the bump grid and the two rows differ by a
further 30 um. No two tile instances see the same bump pattern. As built the pitch is 130.536 um and the rows lie
180.36 um apart, and Integration notes, section Bump map, gives the bumps of the built die and what each instance
sees.

The specification's IR limit is 3% of 0.7 V at 1.25 times the power of the peak workload. Static drop scales with
current, so at the workload's power the budget is 3% / 1.25 = 2.4% (16.8 mV). It is shared as 0.8% (5.6 mV)
for the tile, fed at its M6 pins, and 1.6% (11.2 mV) for the top, from the bumps to the tile pins. The top takes
two thirds, because its grid carries the current of all eight tiles from bumps on a 50 um pitch, while the tile's
grid carries only its own current from straps 5.4 um apart. The two drops add at each tile instance, and
``make ir-sum`` holds their sum to 2.4% at all eight.

Budgets
-------

==================================  ================================================================
item                                budget
==================================  ================================================================
clock period                        676 ps, with 20 ps setup uncertainty and 5% OCV
terminal port delays                270 ps in and out
local and global port delays        340 ps in and out
ring port delays                    4 ns in and out
scan port delays in ``shift``       4 ns in and out
crossing and asynchronous inputs    676 ps maximum delay
no-load latency                     9 cycles, against 10 at most
IR drop at workload power           0.8% tile, 1.6% top, 2.4% summed at each tile instance
threshold voltage                   SLVT at most 35% of cells at each level, LVT free
layers                              tile M1 to M6, top signals up to M7, M8 and M9 power only
tile outline                        square, 64% utilization
channels between tiles              12 um at most
==================================  ================================================================

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed alone against budgets at its pins, given in ps after the edge of the tile clock. Each budget is
the part of the cycle that the top's path takes, and the tile keeps the rest.

=====================================================================  =====  ======  ============
tile pins                                                              dir    budget  tile keeps
=====================================================================  =====  ======  ============
``row_in*``, ``row_credit_in*``, ``congestion_in``, ``cfg_*``,         in     450     226
``port_enable``, ``rst_n``
``row_out*``, ``row_credit_out*``, ``occupancy_out``,                  out    450     226
``cfg_table_rdata``, ``count_*``
``col_in*``, ``col_credit_in*``                                        in     300     376
``col_out*``, ``col_credit_out*``                                      out    300     376
``link{u}_*``                                                          both   450     226
=====================================================================  =====  ======  ============

Spine and column inputs have a minimum delay of 20 ps, the clock-to-output of the top's spine registers at FF,
so hold repair does not pad port paths that the top cannot make faster. Link inputs have a minimum of 15 ps,
since the top reaches each link pin through a port buffer and a margin wire, about 17 ps at FF on the shortest
(a minimum of 0 had the tile pad them with up to three hold buffers, which flat timing read as a setup miss).

The spine wires of a row bus and its credits span up to three tile pitches, 3 x 132 = about 400 um, so the top
takes 450 ps for a spine register and a repeated wire of that length. The column channels only cross the spine,
about 60 um, so the top takes 300 ps. A link pin sees the top's 340 ps on local and global ports plus up to 110 ps
for the wire from the die edge, which is longest for the global links of the corner tiles (80 to 140 um along
the north and south margins, about 120 ps with three buffers at the first placement of the top). Terminal ports,
at 270 ps, have more room under the same 450 ps. Every link input therefore reaches a register next to its pin:
the link input register, the returned-credit register of the output unit, and the port-up register.

In the routed top these margin wires are the longest link paths: the second unit's pins of tiles 0, 3 and 7
lie at the far end of the outer edge, 125 um from their ports. The top keeps them off M2 in the margins, and
its ECO delays the clock pin of a tile whose link inputs still miss by one buffer (about 31 ps at SS), where
the tile's outputs have the slack to give; with the link inputs' minimum of 15 ps no tile needs it
(run record "Top scan, clock tree and routing", section "Link inputs closed").

With 20 ps of uncertainty and about 5% of OCV taken off what the tile keeps, a row, credit or configuration input
must reach its first register within about 200 ps, a column input within about 340 ps and a link input within
about 200 ps. At an output the same time covers the tile's clock insertion delay, the register and the drive to
the pin, so each tile output comes straight from a register, except the column channel flits, which pass one
one-hot multiplexer inside the column channel's larger budget.

Throughput
----------

Under uniform all-to-all traffic at full injection, the 16 outputs together must deliver at least 11 flits a
cycle at D = 4 and at least 8 at D = 2. The testbench's workload run (``router_tb +test=workload``) offers that
traffic with random payloads and packets of 1 to 8 flits on all 16 links, and prints ``FIGURE flits_per_cycle``.
Its latency run (``router_tb +test=latency``) sends one head flit through an idle router for every input and
output pair and prints the worst as ``FIGURE latency_cycles``. The workload run also gives the switching
activity for the power and IR analysis.

Derivative at D = 4
-------------------

The derivative is release 1.1 at the planned buffer depth. The macro ``ROUTER_BUFFER_DEPTH`` sets ``BUFFER_DEPTH``
to 4 in the RTL of release 1.1, as in the depth sweeps of the record Tile synthesis and buffer depth. Clocks,
modes, port budgets, edges, layers and the IR limit are those above, and the same floorplan scripts derive the
outline. Two settings differ: the tile allows 10% instead of 12% for growth in layout, and the top keeps its core
grid 0.3 um from the tiles. Releases 1.0 and 1.1 stay unchanged at D = 3. The 1.x targets prefixed ``d4-``
(``make d4-top``, for example) build the derivative in its own folder.

An output unit counts the credits that the downstream router returns after link-up, up to its own D. A
router that faces a deeper one keeps D of the credits of each lane and drops the rest, and one that faces a
shallower one never receives more than the far lane holds. The bench checks both with far ends of the other
depth on the global links (``make link-depth``). Release 1.1's assertion that no credit comes beyond D fires in
the shallower router, where the count drops the credit as Router interface, section Credits, states, so the
derivative's patch ``d4/rtl_credit_assertion.patch`` makes it a cover, and the repair of the link ports
(``d4/rtl_link_ports.patch``) keeps it an assertion on every port whose far end has the same depth and a cover
on the ports that the macro ``ROUTER_DEEPER_FAR_ENDS`` names. The netlist does not depend on either.

The derivative also carries repairs that release 1.1 lacks, in ``d4/rtl_link_ports.patch``: an output counts
credits only while ``link_up`` is high, so that a credit of an ended partner session is dropped; the flit and the
credit that the link pins still show in the first cycle of a fall count as not sent; each output VC is given round
robin among the row inputs and source rows whose heads wait for it; and the ring stop's handshake checks hold at
every clock ratio. Router interface gives the rules, and section Release 1.x there how 1.x differs.

Counts at D = 4
~~~~~~~~~~~~~~~

Every count is sized for its largest value plus one, so a power-of-two depth does not wrap one.

================================================  ===========  ======================  ============
count                                             range        width                   at D = 4
================================================  ===========  ======================  ============
credits of a downstream VC, row and column lanes  0 to D       ``$clog2(D + 1)``       3 bits
flits held in an output unit (two sources)        0 to 8D      ``$clog2(8D + 1)``      6 bits
credits missing at an output unit                 0 to 4D      the same width          6 bits
buffer pointers                                   0 to D - 1   ``$clog2(D)``           2 bits
congestion levels                                 0 to 7       3 bits, held at 7       3 bits
================================================  ===========  ======================  ============

The levels divide the flits held and twice the credits missing by D, so a full output unit of a terminal or
local port reads level 7 at either depth. A global port uses output VCs 0 and 1 only, so it holds at most 4D
flits, and once a partner of the same depth has returned all its credits it misses at most 2D. Full, it then
reads level 4. ``PAR_THRESHOLD`` compares levels and does not change.

Tile at D = 4
~~~~~~~~~~~~~

The derivative's first tile synthesis gave 43,839 cells, 15% over the specification's estimate of 38,000 and close
to the depth sweep. The flops of the netlist took 5,831 um2 and 7,288 um2 as scan flops, and the other 23,858 cells
2,857 um2 (0.120 um2 each, not the 0.1 um2 of the estimate), so the scan netlist was 10,145 um2 and not the
planned 8,700 um2. The estimate of section Floorplan is corrected by this table. The repair of the link ports and
output VC allocation adds the round-robin turns of the subswitch and the output unit and the link sessions' state
(last column).

=========================  ==============  ===================  ======================  ======================
figure                     plan at D = 4   depth sweep, third   first synthesis         with the repairs
=========================  ==============  ===================  ======================  ======================
cells                      38,000          43,726               43,839                  45,741
registers                  18,500          19,975               19,981                  20,175
other cells                19,500          23,751               23,858                  25,566
area as synthesized                        8,660 um2            8,688 um2               8,869 um2
area with scan flops       8,700 um2                            10,145 um2              10,340 um2
=========================  ==============  ===================  ======================  ======================

The tile floorplan script derives the side as in section Floorplan, with the derivative's allowance of 10%:

* 8,869 um2 as synthesized + 1,471 um2 for the scan twins = 10,340 um2,
* 10,340 x 1.10 = 11,374 um2 of final cells, and 11,374 / 0.64 = 17,772 um2, a side of 133.31 um,
* 133.31 + 2 x 0.54 um of margin = 134.39 um, rounded up to 63 x 2.16 = 136.08 um (18,518 um2), with a core of
  135.00 um (18,225 um2).

The allowance is the growth that the layouts measured. The first tile layout, on the 1.x allowance of 12% and a
136.08 um side, grew 10.1% (10,145 to 11,169 um2). An allowance of 9% gave 133.92 um (17,935 um2), on which the
layouts before the repairs ended at 63.6% of the 132.84 um core, and the repaired layout grew 10.1% again, to
11,383 um2 and 64.5%, over the target. Any allowance from 9.3% to 12.8% gives the 136.08 um side. On it the
repaired tile ends at 11,482 um2 of cells, 63.0% of the core (11.0% over the scan netlist; ``make d4-checks``).
The tile's port budgets are those of section Tile port budgets.

Top outline
~~~~~~~~~~~

The tile keeps its 1.x pins on every edge, so the top floorplan script derives the bands of section Die again.

=======================  =======================  ========================================
band                     derived at 70%           as built
=======================  =======================  ========================================
channel                  11.61 um                 11.736 um
spine                    60.21 um                 61.56 um
north and south margins  12.15 um                 12.15 and 14.04 um
west and east margins    16.20 um                 16.272 and 16.236 um
die                      611.550 by 356.670 um    612.036 by 359.910 um (220,278 um2)
=======================  =======================  ========================================

The derived die is 4 x 136.08 + 3 x 11.61 + 2 x 16.20 um wide and 2 x 136.08 + 60.21 + 2 x 12.15 um high, 25%
larger than the 1.x die (176,638 um2). The tile pitch is 147.816 um across and 197.64 um between the rows.

The halo keeps the core grid's straps and rails on M1 to M6 0.3 um clear of each tile, where the tile has its
obstruction. The M7 straps are not cut, since the tile has no M7, and they still cross every tile to land on its
M6 supply pins. Without the halo an M7 strap of the east margin lay 48 nm from the tiles of column 3, and its via
drew the margin's M6 straps to 48 nm from the tiles' M6 obstruction: 50 spacing violations at the first detailed
route of the top, and none with the halo.

Bumps at each tile
~~~~~~~~~~~~~~~~~~

The rule of section Power gives 12 columns and 7 rows, 84 bumps, 42 on each rail, as the bump script counts.
Row ``j`` = 3 lies over the spine. A bump counts for a tile when its centre lies over it, as in Integration notes,
section Bump map, and the offset is the tile's lower left corner modulo 50 um.

====  ===========  ====================  =============  ==============
tile  orientation  corner (um)           offset (um)    bumps VDD, VSS
====  ===========  ====================  =============  ==============
0     R0           16.272, 211.680       16.3, 11.7     5, 4
1     MY           164.088, 211.680      14.1, 11.7     4, 5
2     R0           311.904, 211.680      11.9, 11.7     5, 4
3     MY           459.720, 211.680      9.7, 11.7      4, 5
4     MX           16.272, 14.040        16.3, 14.0     5, 4
5     R180         164.088, 14.040       14.1, 14.0     4, 5
6     MX           311.904, 14.040       11.9, 14.0     5, 4
7     R180         459.720, 14.040       9.7, 14.0      4, 5
====  ===========  ====================  =============  ==============

The pitch across is 2.184 um short of three bump pitches, so each column sits 2.2 um further west on the grid,
with the other rail at its corners. Every instance still sees its own pattern, but the patterns now differ by a
shift and by the rail and not by the count, which is nine at every tile against four to nine in release 1.1.

IR drop at D = 4
~~~~~~~~~~~~~~~~

The split of section Power, 0.8% for the tile and 1.6% for the top at the workload's power, is kept. The tile's
power at the workload rises from 17.1 to 18.8 mW, less than the 27% rise in registers, because the added buffer
flops are clock gated. At the worst instance of release 1.1, ``u_tile1`` with two bumps of a rail over it, 8.6 mW
came through each bump. At D = 4 every tile has at least four bumps of each rail, so the worst instance draws
18.8 / 4 = 4.7 mW a bump, and the top's drop was expected near its 1.1 figure of 1.03% even with its own power
raised by the fourth repeater stage of each row bus. The derivative's first sign-off measured it:

=================================  ======================  ==============================  ==========================
figure                             release 1.1             derivative, first sign-off      136.08 um tile
=================================  ======================  ==============================  ==========================
tile power at the workload, TT     17.1 mW                 18.8 mW                         18.6 mW
top power with the tiles, TT       156.6 mW                172.4 mW                        not read
tile drop, worse rail              0.48%                   0.48% (3.38 mV), within 0.8%    0.37% (2.57 mV, VSS)
top drop, worse rail               1.03%                   1.07% (7.52 mV), within 1.6%    0.92% (6.45 mV, VSS)
sum at the worst instance          1.41%                   1.34% (``u_tile0``, VDD)        not summed
=================================  ======================  ==============================  ==========================

The last column comes from the whole run of commit 3cafd7d (run record Derivative at D = 4: tile outline after
the repairs); the top's power and the sums at the tile instances were not on record when that run was stopped.

Scan at D = 4
~~~~~~~~~~~~~

The chains are those of section Scan. The top's RTL does not use the depth, so its 5,454 scan flops are those
of 1.x, 5,319 of them on ``clk``. One load of a top chain takes 10,324 x 10 ns = 103 us, against 82 us at D = 3.

=============  ======  ===========================================================  ================
level          chains  contents                                                     flops a chain
=============  ======  ===========================================================  ================
tile           8       19,981 flops                                                 2,497 or 2,498
top, ``clk``   16      four tile chains (9,990 or 9,991) and 332 to 334 top flops   10,322 to 10,324
top, ring      1       the ``ring_clk`` flops                                       135
=============  ======  ===========================================================  ================

Row buses and links at D = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tile pitches now span 443 um instead of 392 um. In the top's placement on the earlier 133.92 um tiles (437 um
over three pitches) the register of a bus whose source lies at a die margin stood 369 to 389 um from its farthest sink, against about 334 um in 1.x, which needs four
120 um stages instead of three. Four stages of 65 to 75 ps, with the register's clock-to-output of about 80 ps
and the taps' loads, come to 350 to 400 ps, within the top's 450 ps but with one stage less margin than 1.x.

The 450 ps is the share of the cycle that the tile's port budgets leave the top, not a limit of the top's own
timing. The top is timed through the tile's Liberty view, so a top path that takes more than 450 ps passes where
the tile's own part of it is faster than its 226 ps. ``make d4-flat-timing`` times the row buses, row credits and
links through both netlists, and it decides whether the two parts fit in one cycle together.

The global links of the corner tiles also grow: with the 1.x pin order the second unit's pins of tiles 0, 3
and 7 lie about 140 um from their ports along the north and south margins, against 125 um in 1.x, at about 120
to 135 ps of wire for the 340 ps of the top's port budget. Section Closure at D = 4 moves them.

=========================================  ==========  =============  ==============
worst setup slack at SS (ps)               1.x top     first layout   second layout
=========================================  ==========  =============  ==============
placement, into the tiles' row_bus pins    +37.9       +50.8          +40.3
clock tree, after repair                   +11.2       -17.3          -4.8
global route, end of stage                 -35.9       -29.4          -39.5
ECO start (rounds)                         -70.3 (1)   not run        -48.7 (4)
final                                      +10.6       -26.1          +0.2
=========================================  ==========  =============  ==============

The first layout had no ECO because of its spacing violations. Its worst final paths ran from ``u_tile7`` into
the row bus 7 register (-26.1 ps) and from the row bus 4 register into ``u_tile7`` (-24.5 ps), and on one of them
the register and its wire took 488 ps with stages of up to 131 ps, as on M2. The second layout's ECO took four
rounds where the 1.x top took one, and it delayed the clock pin of ``u_tile6`` by one buffer, which takes the
buffer's delay from the hold margin of that tile's spine and column inputs. The final report gives +6.0 ps of
hold at FF over all paths after that delay, the top's sign-off +3.1 ps and flat timing +9.8 ps. The 20 worst final ``clk`` paths are link ports of the corner tiles
(+0.2 to +6.5 ps). The derivative's first sign-off of the top misses setup only on three link
inputs of ``u_tile0`` (-4.0 ps), and flat timing misses by 20.1 ps over 483 endpoints, of which the ten worst
that it reports are link inputs of the corner tiles' second units, where the tile pads each input with up to
three hold buffers (run record Derivative at D = 4: first layouts and sign-off). Flat timing was not read for
the row buses one by one.

Closure at D = 4
~~~~~~~~~~~~~~~~

The closure keeps the outline, the function and the budgets, and changes four settings of the derivative's
flow (run record Derivative at D = 4: closure). Its layouts and the figures of this section are those of the
133.92 um tile. The present layouts, on the 136.08 um tile of section Tile at D = 4, keep the four settings; their
top's ECO took five rounds, and it calls the detailed router again where a call leaves violations (run record
Derivative at D = 4: tile outline after the repairs).

==================================  ===============================================================================
setting                             reason
==================================  ===============================================================================
link pins in the first 60% of the   In every orientation the start of the tile's outer edge faces the die edge of
outer edge, link 0 first            the corner tiles' global ports, so their margin wires shrink from up to 150 um
(``link_pin_regions``)              to about 96 um. With link 1 in the first quarter, its output unit stretched to
                                    its column pins on the spine edge's other half, and the tile missed by 12.5 ps.
final timing on sign-off's          The router's own extraction read up to 11% less capacitance on the top's clock
extraction (``final_extractor``)    trunk, so the flow read +0.22 ps where sign-off read -4.0 ps. The final stage
                                    now extracts the DEF with OpenROAD and the kit's via resistances, and its
                                    reports, SPEF and views agree with sign-off's (top +1.92 against +2.01 ps,
                                    tile +4.66 against +6.44 ps of setup).
ECO margins (``round_margins``,     The ECOs time on the router's own extraction, which read the worst setup from
``round_stop``,                     1.7 ps below to 4.4 ps above sign-off's parasitics and hold up to 2.9 ps
``eco_routed_margins``)             above. The top's rounds repair at 8 and 5 ps until 5 and 3 ps, and the
                                    tile's ECO ends with a routed repair at 10 and 5 ps.
no tile clock delay below 21 ps of  The delay buffer takes about 16 ps of hold at FF from every input of the tile,
hold (``skew_hold_floor``)          and the link inputs of tiles 5 to 7 had 5 to 6 ps.
==================================  ===============================================================================

The margins stay thinner than those of release 1.x: sign-off read +2.0 ps of setup and +5.3 ps of hold at the
top and +6.4 ps and +7.4 ps at the tile on the closure layouts. Setup and hold of each link input add up to a window of 9 to 19 ps at the outer and corner
tiles. The port budgets count from a reference register of the top, and the timer credits no clock path that it
shares with the capturing register, so the 5% derates take about 80 ps of the window on a tree of about 520 ps
at SS and 320 ps at FF. The hold buffers that close the fast corner cost two to three times their delay at SS.
The top's worst setup path is ``u_register_file.discard_tile_sum`` to ``discard_amount``, through two of the kit's
full adders, between registers clocked 76 ps apart, late against early.

Flat timing counts the port budgets from the mean of all registers, which the tiles' dominate. The top's tree
puts the tiles' registers 34 to 45 ps after the top's at SS at the clock stage, and on the final layout flat
timing's reference register arrives 28.9 ps after the top's, from which sign-off and the hand-off constraints
count, and it misses by 28.5 ps on the tiles' link inputs. Each link input has to pass both references, about
30 ps apart at SS and 15 ps at FF, within its window of 9 to 19 ps. A tree that lifted the tiles by one level
took the same time from the top's inputs into the tiles, and the top missed by 12.6 ps; link budgets that moved
the hold padding from the top into the tile (-15 and 400 ps at the tile's link inputs) cost the links more inside
the tile, whose hold buffers take 2.8 times their FF delay at SS, and the top missed by 23.9 ps on them; a tree
with the tiles 5 to 13 ps after the top's registers left the links at -18.6 ps. On the layouts of the repair of
the link ports and output VC allocation, where both levels were laid out anew, flat timing passes (func SS setup
+5.6 ps, FF hold +7.7 ps; run record Derivative at D = 4: link port and output VC repairs); the offset between its
reference register and the top's was not measured there.

On the layouts of the 136.08 um tile the two references are measured: flat timing's reference register
arrives 13.7 ps after sign-off's at SS (553.4 against 539.7 ps, late), and flat timing read 16.1 ps less setup
than the views on the same link inputs (``local3_in_flit[59]`` into ``u_tile5``: -10.45 against +5.75 ps;
``local2_in_flit[13]``: -9.85 against +6.23 ps). Those inputs have 12 to 30 ps of hold at FF on the views,
behind two to four hold buffers of the top. The derivative's top therefore ends with a hold buffer trim after
its ECOs (stage ``trim``, ``flow/router/trim.tcl``, floors in ``d4/top_trim.tcl``): every link input into a tile
below 20 ps of setup on the views (16.1 ps and 4 ps of margin) loses the one hold buffer of the top that gives the
most while 3 ps of hold stay at FF, counting the buffer's own early delay at FF and 1 ps more; an input still
below the floor tries the smallest buffer for each larger hold buffer on its chain and larger sizes for the
port's input buffer, and keeps only what raises its setup and holds the floor. The stage extracts and times as
sign-off does (it read +5.50 and +30.07 ps on ``local3_in_flit[59]`` where sign-off's parasitics gave +5.75
and +30.24 ps). Flat hold counts from the later reference too, so it keeps at least the hold that the views
show. A repair round of the tool at a setup margin of 20 ps was tried in its place and put 297 hold buffers
back (link inputs +1.08 ps), so it is not used.

The tile's setup repair takes the buffer off one port, ``col_in1_flit[64]``, which then meets four gates and a
repeater directly, and sign-off fails that port. A buffer put back after the routed repair changed the tile only
by that buffer and its nets, and yet a top laid out anew on it ended its ECO at -28.1 ps: the top's layout moves
far on a small change of the tile's views. The derivative therefore closes the port by an ECO at both levels
(``PORT_ECO``): the tile's ECO layout, whose views close the top, gets the buffer back in a stage of its own, the
top is laid out up to its ECO on the views from before it, and its ECO runs again on the routed layout with the
tile's final views (stage ``eco_ports``), which ended at +2.69 ps against +2.87 ps before it.
