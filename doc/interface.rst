Router interface
================

The router switches 72-bit flits between 16 links. This page gives what you see at the ports and registers of
both levels, the top ``router`` and the tile ``router_tile``, with the cycle-level rules that a testbench needs.
Sizes come from ``router_pkg``: ``D`` is ``BUFFER_DEPTH`` (3 as built), there are 4 VCs, 64 groups, 8 routers
in a group and 4 terminals on a router.

Port numbers
------------

Port ``p`` is unit ``p mod 2`` of tile ``p / 2``. Router plan, section Tile placement, gives the column and row
of each tile.

========  ======================  ========  ====
port      name                    class     tile
========  ======================  ========  ====
0, 1      global0, global1        global    0
2, 3      terminal0, terminal1    terminal  1
4, 5      terminal2, terminal3    terminal  2
6, 7      global2, global3        global    3
8, 9      local0, local1          local     4
10, 11    local2, local3          local     5
12, 13    local4, local5          local     6
14        local6                  local     7
15        global4                 global    7
========  ======================  ========  ====

Local port ``k`` (0 to 6) leads to the router whose number is ``(own_router + 1 + k) mod 8``. The package wiring
must match this rule. Terminal port ``n`` serves terminal ``n`` of this router.

Flit format
-----------

==========  =====  ===========================================================
bits        name   meaning
==========  =====  ===========================================================
63:0        data   payload; in a head flit, the header below
65:64       vc     virtual channel
66          head   first flit of a packet
67          tail   last flit of a packet (a one-flit packet has head and tail)
68          abort  with tail: the packet was cut off and is incomplete
71:69       spare  carried unchanged
==========  =====  ===========================================================

Head flit header, in the payload:

=======  ===============  ===========================================================
bits     field            meaning
=======  ===============  ===========================================================
5:0      dest_group       destination group
8:6      dest_router      destination router in that group
10:9     dest_terminal    destination terminal on that router
16:11    inter_group      Valiant intermediate group, valid in phases 1 and 2
18:17    phase            0 minimal, 1 Valiant towards inter_group, 2 Valiant past it
20:19    global_hops      global hops taken, saturating at 3
22:21    local_hops       local hops taken in the current group, saturating at 3
63:23    user             carried unchanged
=======  ===============  ===========================================================

A terminal that injects a packet sets phase, global_hops and local_hops to 0. An aborted tail flit that the
router makes has ``tail`` and ``abort`` set, the VC of its packet, and all other bits 0.

Link signals
------------

Every link has the same signals, with the prefix ``terminal0_`` to ``terminal3_``, ``local0_`` to ``local6_`` or
``global0_`` to ``global4_`` at the top, and ``link0_`` or ``link1_`` at the tile.

======================  =========  =====  ==================================================
signal                  direction  width  meaning
======================  =========  =====  ==================================================
``in_valid``            input      1      a flit from upstream on ``in_flit``
``in_flit``             input      72     the flit
``in_credit_valid``     output     1      one credit returned to upstream
``in_credit_vc``        output     2      the VC of that credit
``out_valid``           output     1      a flit to downstream on ``out_flit``
``out_flit``            output     72     the flit
``out_credit_valid``    input      1      one credit from downstream
``out_credit_vc``       input      2      the VC of that credit
``link_up``             input      1      the link layer is up and the partner is ready
``ready``               output     1      this router is out of reset and enabled
======================  =========  =====  ==================================================

All link signals are synchronous to ``clk``. The link layer between two routers must:

* carry ``ready`` to the partner, and raise ``link_up`` only while the link is trained and the partner's ``ready``
  is high,
* deliver credits and each fall and rise of ``ready``, however short, in the order in which they were sent,
* pass flits and credits unchanged, at most one flit and one credit a cycle,
* lower ``link_up`` at both ends whenever it lowers it at one, and raise neither end again until both have been
  low,
* carry a flit or a credit that a router drives only from a cycle in which that router's ``link_up`` is high, and
  drop what it drives in the first cycle in which ``link_up`` is low (section Port state),
* deliver a flit or a credit to a router only in a cycle in which that router's ``link_up`` is high, and drop
  those that the partner sent before it saw this router's last rise of ``ready``,
* raise ``link_up`` no later than the cycle in which it would deliver the first credit that the partner returns
  after its port came up.

A link layer can keep these rules whenever it loses training, because it lowers ``link_up`` itself and knows
what it has carried. The partner's ``ready`` reaches it ahead of the partner's first credit, on a trained link,
so it can raise ``link_up`` in time, or hold the credits until it has. When training is lost, it lowers
``link_up`` at both ends and drops the flits and credits that it still holds. Should a link layer deliver a
credit to a router while its ``link_up`` is low, the router drops it (section Credits), and that VC is short of a
flit slot of the far buffer until training is next lost.

Port state
~~~~~~~~~~

``ready`` is high while the core is out of reset and the route enable bit of the control register is set.
A port is up while ``ready`` and its ``link_up`` are high, and down otherwise.

While a port is down:

- its input ignores ``in_valid``, returns no credits and holds a pending credit count of ``D`` on every VC, less
  one on a VC that still owes an aborted tail (that credit returns when the aborted tail leaves the buffer);
- its input empties its VC buffers. A VC whose packet has already sent its head flit on towards an output is
  closed with one aborted tail flit, which follows the packet's route;
- a flit that is in the link input register when the port goes down is dropped, and the upstream partner does
  not resume a cut packet. INPUT_COUNT counts that flit when ``link_up`` fell, and not when ``ready`` fell;
- its output sends nothing, and each flit that reaches it is discarded at once, one flit a cycle for each source
  tile. The output pops at most one flit a cycle from each source tile, sent or discarded, because the column
  credit return carries one credit a cycle. A packet of which a flit was discarded is discarded up to and
  including its tail, even when the port comes up again in between. The same holds for a packet that held the
  downstream VC when the port went down, and that hold is released in the same cycle. A VC therefore resumes
  only at a head flit.

The link outputs are driven by registers, loaded in the cycle before they show, so in the first cycle in which
``link_up`` is low ``out_valid`` and ``in_credit_valid`` can still carry a flit and a credit chosen while the port
was up. A path from ``link_up`` to those pins within the cycle would not fit the port budgets, 340 ps in and
340 ps out of a 676 ps cycle on local and global ports. Neither is sent: the link layer drops both (section Link
signals), the input's pending count takes its value for a down port from the next cycle, and the output counts
the flit in OUTPUT_COUNT only if ``link_up`` is still high in the cycle in which it shows. The output treats the
flit as discarded, so its packet is discarded up to and including its tail and counted once in DISCARD_COUNT.
``ready`` and the port state come from one register, so a fall of ``ready`` stops both pins in its own cycle, and
the flit that the output chose in the cycle before is discarded in the same way.

Credits
~~~~~~~

An upstream router may send one flit a cycle, on a VC for which it holds a credit. Each input VC buffer holds
``D`` flits.

The input keeps a pending credit count for each VC. It is ``D`` while the port is down and rises by one for every
flit that leaves that VC's buffer, or that the input discards. In each cycle in which the port is up, the input
returns one credit, ``in_credit_valid`` with ``in_credit_vc``, from a VC whose count is not zero, chosen round
robin, and lowers that count. No credit leaves in the cycle in which ``ready`` falls, and one that leaves in the
first cycle in which ``link_up`` is low is not returned (section Port state). After a port comes up the first
``4 * D`` credits therefore take at least ``4 * D`` cycles.

The output keeps a credit count for each downstream VC. It is zero while ``ready`` or ``link_up`` is low. A credit
on ``out_credit_valid`` in a cycle in which ``link_up`` is high raises the count of ``out_credit_vc`` by one, one
cycle after it arrives. A credit that arrives while ``link_up`` is low is dropped, the first cycle of a fall
included, because it belongs to a partner session that has ended or that this end has not seen begin. A count
saturates at ``D``. On a port whose far end has this router's depth an assertion flags a credit beyond ``D``, and
on a port configured with a deeper far end the check is a cover (Integration notes, section Links between
depths). A credit and a sent flit on the same VC in one cycle leave the count unchanged. The output sends a flit
only on a VC whose count is not zero.

Routing
-------

The input unit routes each head flit as it enters the input VC buffer. Routing uses the router's own group and
router numbers from the identity register, the destination-group table of that input (64 entries of a valid bit and
a port number), the route mode and the congestion vector. The target group is ``inter_group`` in phase 1 and
``dest_group`` otherwise (phase 3 is taken as phase 2, and the header keeps phase 3). A packet in phase 1 that
has reached its intermediate group (own group equals ``inter_group``) moves to phase 2 and targets ``dest_group``.

1. Progressive adaptive routing applies while the packet is in phase 0, ``global_hops`` is 0, ``local_hops`` is 0
   or 1, and ``dest_group`` is not the own group. The input unit draws an intermediate group ``I`` from its own
   pseudo-random generator. The draw is legal when table entry ``I`` is valid and ``I`` is neither the own group
   nor ``dest_group``. With a legal draw and a valid entry ``dest_group``, the packet takes the Valiant route
   when the route mode is 2, or when the route mode is 0 and
   ``level(minimal port) >= 2 * level(Valiant port) + 2``, where the minimal port is the port of table entry
   ``dest_group``, the Valiant port that of entry ``I``, and ``level`` the port's congestion level. A Valiant
   choice sets phase to 1 and ``inter_group`` to ``I``, and targets ``I``. Route mode 1 never diverts.
2. If the target group is the own group, the output is terminal ``dest_terminal`` when ``dest_router`` is the own
   router, and local port ``(dest_router - own_router - 1) mod 8`` otherwise.
3. Otherwise the output is the port of table entry ``target``. If that entry is invalid, the packet is discarded
   with all its flits, their credits are returned, and the discard counter counts it once at its tail.

Intermediate group draw
~~~~~~~~~~~~~~~~~~~~~~~

Each input unit has a 16-bit generator ``S``, a Galois shift register whose feedback word ``T`` is chosen by the
own router number. The own group enters each step as a word ``C`` in bits 14:9:

.. code-block:: text

   C      = {1'b0, own_group[5:0], 9'b0}
   step(X) = {1'b0, X[15:1]} ^ (X[0] ? T[own_router] : 16'h0000) ^ C
   S_next = step(S) ^ ((step(S) == S) ? 16'h8000 : 16'h0000)
   seed   = {p[3:0], ~p[3:0], p[3:0], 4'b0001}      for port p

=====================  ======  ======  ======  ======  ======  ======  ======  ======
``own_router``         0       1       2       3       4       5       6       7
``T``                  0xB400  0x8540  0x8580  0x8940  0x9840  0x9C00  0xA140  0xA440
=====================  ======  ======  ======  ======  ======  ======  ======  ======

Every ``T`` is a primitive polynomial of degree 16 (0xB400 is x^16 + x^14 + x^13 + x^11 + 1), with feedback only
into bits 15:6. For a given identity, ``step`` has one fixed point ``F``, and every other value lies on one cycle
of 65,535. A generator on ``F`` steps to ``F ^ 0x8000`` instead of stopping. ``own_group`` and ``own_router`` are
the identity in effect in the cycle of the step, the value that routes the heads of that cycle.

- Reset. The generator of port ``p`` holds ``seed`` while the core is in reset. With ``rst_n`` sampled high at
  clock edge ``e``, the input units leave reset at edge ``e + 3``, so ``S`` holds ``seed`` in the cycle after edge
  ``e + 3`` and first steps at edge ``e + 4``. IDENTITY is 0 after reset, so until it is written every router
  steps with ``T = 0xB400`` and ``C = 0``, the sequence of release 1.0.
- New identity. The generator is never reloaded. A write to IDENTITY takes effect in all 16 input units in the
  same cycle (section Ordering and arbitration): at a tile, in the cycle after its ``cfg_own_group`` and
  ``cfg_own_router`` pins change (section Tile ports). From that cycle on the steps use the new ``T`` and ``C``,
  starting from the value that the generator holds. Take ``r`` as the ``ring_clk`` edge at which the stop
  accepts the write, the edge that puts its accepted reply on ``ring_out_data``. The new identity is in effect
  from the cycle after the fifth ``clk`` edge after ``r``, at any ``D``, or after the sixth when the request
  reaches its first synchronizer flop too late for the first edge. At the functional clock periods (Router plan,
  section Clocks and modes) that is before the next ``ring_clk`` edge, while the accepted reply is still on
  ``ring_out_data`` and long before the stop can accept another word. A simulation without metastability or wire
  delay always gives the fifth edge.
- The draw. A head flit on ``in_flit`` in cycle ``t`` is routed in cycle ``t + 1`` and draws ``I = S[5:0]``, the
  generator's value in cycle ``t + 1``. Its table entry is entry ``I`` as the head's own lookups see the table in
  that cycle (section Ordering and arbitration, table writes).

Neither ``T`` nor ``C`` has bits in 5:0 and the flip is in bit 15, so ``S_next[5:0]`` is ``S[6:1]`` and the draw
index needs no logic. The consequences are:

- Two ports of one router step one map from different values, so they keep apart. The flip alone can join two
  of them for good: a write must find one port on the new fixed point and another on the value that steps to
  ``F ^ 0x8000``. In a first write after reset, only (group, router) = (4, 2), (34, 2), (40, 2), (51, 2),
  (56, 2) and (60, 2) allow it, each for a write in one cycle out of 65,535. After earlier writes the ports no
  longer hold the identity-0 offsets, and any identity can, with the same chance.
- Two routers of one group have different feedback words, so their draws can agree for at most 32 cycles in a
  row, however their IDENTITY writes fall: the difference of their bit sequences follows a recurrence of degree
  33, and 33 zeros in a row would make it zero for good. Right after a write that reaches both in the same
  cycle, they start from equal values, and their draws agree until the different feedback reaches bits 5:0.
- Two routers with the same router number in different groups step with different ``C``, so their generators
  never hold the same value in two cycles in a row. Their draws follow one sequence at a lag that the times of
  their resets and writes decide. At lag zero, a chance of about 1 in 65,536, their draws are equal in every cycle
  where the two group numbers differ in an even number of bits, and differ by 63 (all six bits) where they differ
  in an odd number. After a write that reaches both in the same cycle, their draws agree for at most 10 cycles.

``make lfsr-check`` enumerates the fixed points and the identities that can join two ports, and measures the
agreement figures. Write IDENTITY
before the tables, so that no draw is legal while every router still runs the sequence of identity 0. Release
1.0 seeds each generator from the port number alone and ignores the identity, so its routers run the same
sequences in step.

The output VC follows the output port's class and the hops taken before this hop:

===========  ======================================================================
class        output VC
===========  ======================================================================
local        0 if global_hops is 0 and local_hops is 0; 1 if global_hops is 0 and
             local_hops is 1 or more; 2 if global_hops is 1; 3 if global_hops is 2 or 3
global       global_hops, limited to 1
terminal     the VC on which the flit arrived
===========  ======================================================================

After the choice the header is updated: a global hop adds 1 to ``global_hops`` and clears ``local_hops``, a local
hop adds 1 to ``local_hops``, and a terminal hop changes neither. Body and tail flits follow their head on the same
input VC, take the same route and carry the output VC in their ``vc`` field when they leave.

Every legal path climbs the VC order L0, L1, G0, L2, G1, L3, so no cycle of waiting can form when the tables are
consistent, that is when every entry names a global port of this router or a local port towards the router that
owns the global link.

Ordering and arbitration
------------------------

The router keeps the order of the flits of one input VC that go to one output on one output VC. The flits of a
packet leave contiguously on their output VC, and two packets never interleave on one output VC. The order between
different inputs, and between different VCs of one input, is free: it is set by round-robin arbiters whose state
the testbench need not model.

Where requests meet on one resource:

- Two row inputs whose front flits want the same column output and output VC: the output VC is held from head
  to tail by one row buffer lane (row input and input VC), so one packet is granted and the other waits until the
  first one's tail has passed. Each column output and output VC gives itself round robin among the row inputs
  whose heads wait for it. Its turn is the first waiting row input after the last one that took it, and while
  others wait, no head may take it in the cycle after a take. With no other row input waiting, a head may take a
  free output VC at once.
- Two lanes of one input (two input VCs) whose packets want the same output VC: the hold is keyed by the lane, so
  the second packet waits for the first one's tail, and the packets do not interleave. A row input's VC pointer
  moves only when that row input wins its column output.
- Two source tiles with packets for the same output and output VC: the output unit gives the downstream VC to one
  column buffer lane (source tile and VC) from head to tail. The two lanes take the VC in turn: after a head of
  one takes it, a waiting head of the other has priority for it.
- A credit return and a sent flit on one VC in the same cycle: see Credits.
- A table write and a head flit that reads the same entry in one cycle: the head flit is routed with the old
  entry. From the next cycle the new entry is used. No head flit sees a mix of the two.
- A write to CONTROL or IDENTITY during traffic: like a table write, it takes effect in all 16 input units in
  the same cycle, and each head flit is routed wholly with the old or wholly with the new value. Counted from
  the accepting edge ``r`` of section Intermediate group draw, a new route mode is in effect from the cycle
  after the fifth ``clk`` edge, as a new identity is, and a new table entry from the cycle after the sixth.
  ``ready`` changes in the cycle after the sixth edge. Each is one edge later when the request reaches its
  first synchronizer flop too late for the first edge.
- Two register accesses: the stop performs one at a time, and a word addressed to it while an access is in
  progress passes on busy (section Register ring).
- A counter's increment and a ring access to that counter in one cycle, and discards that several units report
  in one cycle: see Registers.
- A flit in the first cycle in which ``link_up`` is high: the input registers ``link_up`` before it acts on it,
  so the port is not yet up and the flit is dropped. A partner that keeps the credit rules never sends it, since
  the first credit leaves the input two cycles after ``link_up`` rises, or one cycle after ``ready`` rises while
  ``link_up`` is high.
- A link going down in the middle of a packet: see Port state. The upstream partner sees its packet closed by an
  aborted tail at every output that its head reached.

Latency
-------

A head flit on ``in_flit`` in cycle ``t`` that meets no other traffic appears on ``out_flit`` in cycle ``t + 9``.
A one-flit packet takes the same time. No buffer is bypassed.

Congestion
----------

Each output unit reports two levels: its occupancy level, ``min(7, flits held in its column buffers / D)``, and
its credit level, ``min(7, 2 * (4 * D - credits held) / D)``. The top folds them into the level of each port: the
occupancy level for terminal and local ports, and the larger of the two for global ports. The vector of 16 levels
is registered in the top, where the reports are also registered before the fold, and again in each tile, so
routing sees a level three cycles after the output unit registers it.

Register ring
-------------

The ring runs on ``ring_clk``. Words pass through the stop with one cycle of latency and are never held.

==================  ======  =====  =====================================
signal              dir     width  meaning
==================  ======  =====  =====================================
``ring_in_valid``   input   1      a word on ``ring_in_data``
``ring_in_data``    input   48     the word
``ring_out_valid``  output  1      a word on ``ring_out_data``
``ring_out_data``   output  48     the word, one ``ring_clk`` cycle later
==================  ======  =====  =====================================

Ring word:

======  ========  ==========================================================
bits    field     meaning
======  ========  ==========================================================
47:44   hop       stops still to pass before the addressed one
43:42   status    0 request, 1 accepted, 2 busy, 3 reserved
41:40   op        0 fetch, 1 write, 2 read, 3 reserved
39:32   address   register address; in a fetch reply, the access status
31:0    data      write data; in a fetch reply, the read data register
======  ========  ==========================================================

A word with status 0 and a hop count above 0 passes on with the hop count lowered by one. A word with status 0
and hop count 0 is addressed to this stop. Every other word passes on unchanged. While ``ring_rst_n`` holds the
stop in reset, ``ring_out_valid`` is 0 and words are lost.

An addressed word passes on with status 2 (busy) while an access is in progress or the core domain is in reset.
The master retries it later. Otherwise:

- A write or read passes on with status 1 (accepted) and starts an access. The stop then reports busy for the next
  ``RING_ACCESS_SPACING - 1`` ring cycles (7), so an addressed word 8 cycles after an accepted one is accepted,
  and one 7 cycles after it is busy.
- A read's result goes to the read data register, which a later fetch returns.
- A fetch passes on accepted, with the read data register in ``data`` and the access status in ``address``:
  bit 0 is set when the last accepted access was cancelled by a core reset, and bit 1 when the read data
  register holds the result of the last accepted access (a read that completed).
- A reserved op passes on accepted and has no effect.

An access that is in progress when the stop sees the core domain enter reset is cancelled: a write is not
performed, and the aborted bit of the access status is set. An access that the core side completed just before
its reset reports no abort, and its effect is cleared by that reset. After the core reset ends, the core side
does not act on a request that it has not seen start.

Count ``ring_clk`` edges from the rise of a reset pin. After ``ring_rst_n`` rises, the stop loses the words at the
first two edges and answers busy at the third and fourth. After ``rst_n`` rises, it answers busy up to the second
``ring_clk`` edge after the second ``clk`` edge, which at the functional clock periods is at most the third edge,
and for the rest of the access spacing of an access accepted before the reset. Each count is one edge later when
a synchronizer samples the change too late for its first edge. The master retries every busy word.

A ring reset alone does not cancel an access that the core side has already taken: a write may still be
performed, and a read's result is lost with the read data register.

Registers
~~~~~~~~~

All registers are 32 bits wide and in the ``clk`` domain. Unlisted addresses read 0 and ignore writes. Reserved
bits read 0.

=============  ===================  =======  ==============================================================
address        name                 reset    bits
=============  ===================  =======  ==============================================================
0x00 to 0x3F   TABLE[g]             0        4: valid, 3:0: port. A write sets entry g in all 16 input
                                             units. A read returns entry g of the input unit that
                                             TABLE_SELECT names.
0x40           CONTROL              0        0: route enable, 2:1: route mode (0 adaptive, 1 minimal,
                                             2 Valiant where legal, 3 as 1)
0x41           IDENTITY             0        5:0: own group, 10:8: own router
0x42           TABLE_SELECT         0        3:0: input unit (port number) for table reads
0x80 to 0x8F   INPUT_COUNT[p]       0        flits accepted at input p, discarded ones included
0x90 to 0x9F   OUTPUT_COUNT[p]      0        flits sent on output p
0xA0           DISCARD_COUNT        0        packets discarded, counted once at their tails or aborted tails.
                                             An input does not count the packets that it empties from
                                             its buffers when its port goes down.
=============  ===================  =======  ==============================================================

Counters wrap at 2**32, and a write sets a counter's value. A read and an increment of one counter in one cycle
return the value before the increment, and the increment is kept. A write and an increment in one cycle keep
the written value, and that cycle's increment is lost. A counter sees a port's event 2 cycles after the flit
(4 for discards), and every discard of one cycle is counted, however many units report one. Integration notes,
section Bring-up, gives the order in which you write the registers.

Clocks, resets and test
-----------------------

==============  ======  ====================================================================
signal          dir     meaning
==============  ======  ====================================================================
``clk``         input   core clock
``rst_n``       input   core reset, active low, asynchronous at the pin
``ring_clk``    input   ring clock, asynchronous to ``clk``
``ring_rst_n``  input   ring reset, active low, asynchronous at the pin
``scan_en``     input   scan shift enable, low in functional operation
``scan_in``     input   17 scan chain inputs
``scan_out``    output  17 scan chain outputs
==============  ======  ====================================================================

The periods of both clocks in each mode are in Router plan, section Clocks and modes. Each reset is synchronized
in its own domain by two flip-flops and then acts as a synchronous reset, so it takes effect only while its
clock runs. Each must stay low for at least its minimum length, with both clocks running. Router plan, section
Resets, derives the minimums.

==============  ============================  ===========================================================
reset           minimum, the longer of        a reset of this domain alone
==============  ============================  ===========================================================
``rst_n``       48 ns and 9 ``clk`` cycles    clears the state of all ports, the tables, CONTROL,
                plus 4 ``ring_clk`` cycles    IDENTITY, TABLE_SELECT and the counters, drops ``ready``
                                              on all ports and cancels an open ring access. The ring
                                              keeps running, and the stop answers busy.
``ring_rst_n``  32 ns and 3 ``ring_clk``      clears the stop, its read data register and its access
                cycles plus 4 ``clk`` cycles  status, and drops the request. Words reaching the stop are
                                              lost (section Register ring). The core keeps routing with
                                              its tables.
==============  ============================  ===========================================================

Buffer storage is not reset. No link accepts a flit while the core is in reset, because ``ready`` is low.

Tile ports
----------

The tile is tested inside the top. ``u`` is the unit (0 or 1), ``j`` a row input of the tile's row (0 to 7, the
input ``2 * column + unit`` of that row), and ``k`` a column channel (``2 * row + unit``, rows numbered from the
north).

============================  =====  ===  ===============================================================
port                          width  dir  meaning
============================  =====  ===  ===============================================================
``clk``, ``rst_n``            1      in   clock; synchronous core reset from the spine, active low
``tile_index``                3      in   strap: the tile's number
``link{u}_*``                 --     --   link signals as above; ``ready`` is ``port_enable`` registered
``port_enable``               1      in   ``ready`` from the spine, for both units
``row_out{u}_valid``          1      out  row bus launch of input unit u
``row_out{u}_flit``           72     out  the flit, with the input VC in its vc field
``row_out{u}_column``         2      out  destination column
``row_out{u}_output``         2      out  destination column output k
``row_out{u}_vc``             2      out  output VC
``row_in{j}_*``               --     in   the row bus of row input j, the same five signals
``row_credit_out{j}_valid``   1      out  a credit for row buffer j of this tile
``row_credit_out{j}_vc``      2      out  its lane (input VC)
``row_credit_in{n}_valid``    1      in   a credit for input unit n / 4 from the row buffer in column n mod 4
``row_credit_in{n}_vc``       2      in   its lane
``col_out{k}_valid``          1      out  column channel to output unit k mod 2 of the tile in row k / 2
``col_out{k}_flit``           72     out  the flit, with the output VC in its vc field
``col_in{k}_valid``           1      in   column channel from the tile in row k / 2 to output unit k mod 2
``col_in{k}_flit``            72     in   the flit
``col_credit_out{k}_valid``   1      out  a credit for the column buffer of col_in{k}
``col_credit_out{k}_vc``      2      out  its lane (output VC)
``col_credit_in{k}_valid``    1      in   a credit for col_out{k}
``col_credit_in{k}_vc``       2      in   its lane
``congestion_in``             48     in   16 congestion levels, 3 bits each, port p at bits 3p+2:3p
``occupancy_out``             12     out  unit u: bits 6u+2:6u occupancy level, 6u+5:6u+3 credit level
``cfg_table_write``           1      in   write table entry in both units
``cfg_table_index``           6      in   entry to write
``cfg_table_entry``           5      in   valid and port
``cfg_read_unit``             1      in   unit for table reads
``cfg_read_index``            6      in   entry to read
``cfg_table_rdata``           5      out  registered read data of that entry
``cfg_own_group``             6      in   identity
``cfg_own_router``            3      in   identity
``cfg_route_mode``            2      in   route mode
``count_in``                  2      out  a flit accepted at input u
``count_out``                 2      out  a flit sent on output u
``count_discard``             4      out  a discarded tail: bits 1:0 inputs, 3:2 outputs
``scan_en``                   1      in   scan shift enable
``scan_in``, ``scan_out``     8      --   eight scan chains
============================  =====  ===  ===============================================================

Every tile output is driven by a register, except ``col_out{k}_flit``, which is a one-hot multiplexer of eight
per-row flit registers selected by a registered column grant, and every tile input goes to registers through
little logic, except
``link{u}_link_up`` and ``port_enable``, which gate the link registers and the credit return. The tile registers
``rst_n``, ``tile_index`` and the configuration inputs once more inside, so its own reset and table read data
follow its pins by one cycle. The top's spine registers every row bus,
row credit, column channel, column credit, the congestion vector, the configuration signals and ``rst_n`` once
between tiles.

Release 1.x
-----------

Releases 1.0 and 1.1 differ from this page as follows. Their output credit count is cleared while ``ready`` is low
and in the cycle after ``link_up`` falls, and counts every other credit, whether or not ``link_up`` is high. They
count the flit that shows in the first cycle in which ``link_up`` is low in OUTPUT_COUNT, and a packet whose tail
shows then is not counted in DISCARD_COUNT. Their output VCs are not given in turn: a freed output VC goes to the waiting row input or source row that
the shared arbiter's pointer favours. Their output unit asserts on every credit beyond ``D``.
