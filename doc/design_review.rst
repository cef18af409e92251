Design review
=============

The first table lists the findings of the design review of the architecture, each with its failing case, and the
fix that the plan now carries. A second review of the port, credit, ring and identity rules of Router interface
gave four more cases, listed in the second table with the resolution that the design now carries. Tests are named
by their testbench run (``router_tb +test=NAME``), ``make model`` runs the Murphi models and the static path-shape
check, and layout checks are the run records, named by title.

.. list-table:: Review of the architecture
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the local VC set by local hops taken, minimal paths around a ring of three groups chain L0 and G0
       lanes into a cycle and deadlock.
     - high
     - The local VC follows the phase (0 first source-group hop, 1 second after a PAR diversion, 2 after one
       global hop, 3 after two), and the global VC is the number of global hops taken.
     - ``make model`` (three-group ring, path shapes), ``router_tb +test=workload`` (VC of each delivered head)
   * - 2
     - A hold keyed by row input lets two VCs of one input interleave two packets on one output VC.
     - high
     - The hold is keyed by the row buffer lane at the column output and by the column buffer lane at the
       output unit.
     - ``make model`` (pipeline model), ``router_tb +test=contention``
   * - 3
     - A link partner that resets alone returns D more credits, so the count wraps, and a cut packet holds its
       VCs for ever.
     - high
     - A ``link_up`` input per port. A down port accepts and sends nothing, a cut packet is closed with an
       aborted tail, flits for a down output are discarded and counted, and counts saturate at D with an
       assertion.
     - ``router_tb +test=link_drop`` (partner reset in mid-packet), saturation assertion in all runs
   * - 4
     - Head flits arrive before the tables are loaded and read unwritten entries.
     - medium
     - A valid bit per entry, cleared by reset, and a route enable written last. A draw of an invalid entry,
       the router's group or the destination group keeps the minimal route, a head with an invalid
       destination entry is discarded and counted. A head that reads an entry in the cycle of its write
       sees the old entry.
     - ``router_tb +test=core_reset`` (traffic and a ring access in the first cycle after reset),
       ``router_tb +test=tables`` (invalid entries, a table write during traffic), ``make xcheck`` (four-state)
   * - 5
     - The ring has no ready, so a word that arrives during an access is lost, and a read sent during a long
       core reset is never answered.
     - medium
     - A word never waits. It passes on accepted or busy, and the master retries. Read data stay in a
       register for a later fetch, the core reset state is synchronized into ``ring_clk``, and accepted
       accesses are spaced by at least 8 ring cycles.
     - ``router_tb +test=ring`` (words 1 to 8 ring cycles apart), ``router_tb +test=ring_handshake``,
       ``router_tb +test=core_reset``, ``router_tb +test=ring_reset``
   * - 6
     - At 105 um the tile cannot hold its flops at 64% (5,879 um2 of buffer flops in 7,056 um2).
     - high
     - The side is derived from about 18,500 flops and 19,500 logic cells as about 120 um, and the die as
       about 560 by 320 um. Both are derived again from the first synthesis.
     - cell and area counts in the record Tile synthesis and buffer depth, tile floorplan in the record
       Tile floorplan and placement
   * - 7
     - About 850 row bus wires a channel must turn into the spine through about 770 tracks.
     - high
     - Columns 1 and 3 are mirrored about the y axis, so the two tiles at a channel share its four row buses
       and each launches one bus from each edge. A channel carries about 550 wires and no power straps.
     - overflow at each channel mouth on the top's global route, in the record Top scan, clock tree and routing
   * - 8
     - Re-evaluating PAR at each source-group hop allows a third source-group hop, which has no VC below G0.
     - medium
     - PAR is re-evaluated only while the packet is minimal, and a Valiant choice fixes the phase and the
       intermediate group in the header.
     - ``make model`` (path-shape check), ``router_tb +test=par``
   * - 9
     - The 304 link nets of ``global0`` and ``global1``, and likewise those at tiles 3 and 7, have no room to
       reach the die edge around the corner tiles.
     - medium
     - North and south margins of about 10 um, and west and east margins of about 15 um.
     - top's global route and detailed route, in the record Top scan, clock tree and routing
   * - 10
     - A fixed sequence of start-up credits collides with the credit of a flit sent in the first cycles.
     - low
     - A pending credit count per VC, starting at D and raised on each pop, returns one credit a cycle.
     - ``router_tb +test=link_up`` (traffic from the first credit as ports come up)
   * - 11
     - 16 ``clk`` chains and a separate ``ring_clk`` chain do not fit 16 scan ports.
     - low
     - 17 scan ports. 16 chains pass through four tile chains each, and the last holds the ``ring_clk``
       flops.
     - ``make scan`` (shift through every chain of both final netlists), the record Top sign-off runs
   * - 12
     - With no minimum reset length, a one-cycle reset lets the spine pass a flit and a credit from before the
       reset into freshly reset tiles.
     - low
     - Minimum lengths of 48 ns for ``rst_n`` and 32 ns for ``ring_rst_n``, derived in Router plan, section
       Resets, with at least two cycles at each synchronizer output.
     - ``router_tb +test=reset_min``

.. list-table:: Review of the interface rules
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - resolution
     - covered by
   * - 1
     - Start-up credits are lost when two link partners come up at different times, and when the core of one
       partner resets alone.
     - high
     - A ``ready`` output per port. ``link_up`` means that the link is trained and the partner is ready. The
       output counts credits whenever ``ready`` is high, also before ``link_up`` rises, and clears its counts
       while not ready and in the cycle after ``link_up`` falls.
     - ``router_tb +test=link_up`` (partners up at different times), ``router_tb +test=core_reset``
       (core reset while the partners stay up)
   * - 2
     - After a short link drop, an output sends the rest of a cut packet without its head.
     - high
     - A drop flag per column buffer lane discards the packet through its tail, also after the port is up
       again. Each VC resumes only at a head.
     - ``router_tb +test=link_drop`` (short drop while a packet is half sent)
   * - 3
     - A ring write accepted around a core reset can enable routing with empty tables.
     - medium
     - The stop cancels an open access when it sees the core in reset and reports it in the aborted bit of the
       fetch status. After its reset, the core side ignores a request that it has not seen start.
     - ``router_tb +test=ring_handshake`` (core reset started in each ring cycle of a write's handshake),
       ``router_tb +test=reset_min``
   * - 4
     - The router has no source for its own group and router numbers.
     - high
     - The IDENTITY register holds the own group and own router, written before route enable. Local port
       ``k`` leads to router ``(own + 1 + k) mod 8``.
     - ``router_tb +test=workload`` and ``router_tb +test=latency`` (IDENTITY loaded, routes to every router
       number)

Release 1.1 changes how each input unit draws its Valiant intermediate group (Router interface, section
Intermediate group draw). The change went through two reviews of the changed plan, each by a reviewer with only
the requirements and the plan. The third table lists the fault that the change fixes, the findings of both
reviews and how each was resolved. Runs named ``eco-bench`` are bench runs on the patched RTL (``make
eco-bench``), and the functional ECO is the tile's layout stage of release 1.1.

.. list-table:: Review of the identity in the draw (release 1.1)
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Release 1.0: port ``p`` of every router runs the same generator sequence from reset. Routers that leave
       reset together divert their Valiant packets to the same intermediate group in the same cycle.
     - high
     - The own router number selects one of eight primitive feedback polynomials, and the own group is added
       into each step.
     - ``eco-bench +test=par`` (its release 1.1 part: IDENTITY writes in mid-traffic, each head that could
       divert checked against the model; fails on the 1.0 RTL at the first Valiant heads after the write),
       ``make lfsr-check``
   * - 2
     - First review: a word added into one polynomial only moves each router along the same sequence. Group
       39, routers 1 and 2, port 12, written 7 cycles apart, draw alike in all 99,892 cycles simulated.
     - medium
     - A polynomial for each router number, so that routers of one group never share a sequence.
     - ``make lfsr-check`` (routers of one group drew alike for at most 17 cycles in a row in its 2,000
       samples in ``make eco-signoff`` at commit 0671274, bound 32)
   * - 3
     - First review: "at most the first 9 cycles" of equal draws after a common restart was false (11 cycles
       at cycle 53,350).
     - low
     - The restart was removed, and the figures are now those that ``make lfsr-check`` measures.
     - ``make lfsr-check``
   * - 4
     - First review: the phase after a restart depended on a cycle that is not observable at the ports, so no
       cycle-accurate model could be built.
     - medium
     - No restart. The generator goes on from the value it holds, and the identity takes effect at a tile in the
       cycle after its configuration pins change.
     - ``eco-bench +test=par``
   * - 5
     - First review: the restart compare of the configuration pins against the identity register had no
       timing budget (about 185 to 200 ps against some 200 ps).
     - medium
     - No compare on the pins. The fixed-point compare is of the generator's own values inside the unit.
     - tile ECO sign-off (slack)
   * - 6
     - Second review: the model needs the cycle of the identity change, which is not fixed against the ring's
       accept.
     - medium
     - The specification states that the cycle is free within the access, so a checker at the ports keeps each
       possible cycle as a candidate and drops those that later heads contradict. Sign-off refuses a bench that
       reads the tile pins, so the bench does this.
     - ``eco-bench +test=par`` (every IDENTITY write placed to one cycle)
   * - 7
     - Second review: the draw's table entry must see a write of that cycle, which the plan's read register
       did not show.
     - medium
     - The read register's write bypass of release 1.0 already does this; the plan now says so.
     - ``router_tb +test=tables`` (writes in mid-traffic)
   * - 8
     - Second review: the flip at the fixed point is not a permutation. Group 34, router 2, written after
       42,350 steps: ports 2 and 14 hold the same value from then on.
     - low
     - Not fixed. The second compare that takes the fixed point into one cycle of 65,536 values missed the clock
       by 154 ps in the functional ECO. The six identities that allow a join in a first write after reset, each
       for a write in one cycle of 65,535, are listed in Router interface; after earlier writes any identity can.
     - ``make lfsr-check`` (enumerates the six identities)
   * - 9
     - Second review: some stated figures did not match enumeration (26 cycles of agreement found where 32 was
       stated as the figure, 23 for two routers of one group written together, the parity case at lag zero).
     - low
     - 32 is stated as a bound with its reason, and the lag-zero case gives the parity rule.
     - ``make lfsr-check``

The derivative at D = 4 (Router plan, section Derivative at D = 4) was reviewed by one reviewer with only the
requirements and the changed plan. The fourth table lists its findings. Runs named ``d4-`` are the 1.x targets
on the derivative (``make d4-bench`` and so on), and the two sign-off configurations are ``router_tile_d4`` and
``router_d4``, run whole by ``make signoff-d4``.

.. list-table:: Review of the derivative at D = 4
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The tile's final report reads -0.79 ps at SS, and the 10% allowance is below the 11.1% that the chosen
       side grew; 25 um2 remain below 64%.
     - high
     - The plan names the path (a tile output from a register clocked 47 ps after the budgets' reference), why a
       setup margin in the ECO did not move it, where the 10% came from and that a closure which adds cells
       takes the next side.
     - ``router_tile_d4`` sign-off (slack, placement), ``make d4-checks`` (utilization); the flow's reading
       stands in ``signoff/pending``
   * - 2
     - The top's row bus register and wire took 488 ps against the 450 ps share, with stages of up to 131 ps,
       and the plan's 260 to 300 ps left out the register and the taps.
     - medium
     - The estimate includes both (350 to 400 ps). The plan states that the 450 ps is the tiles' budget
       split, not a limit of the top, and that flat timing decides whether both parts fit.
     - ``make d4-flat-timing`` (row buses, row credits and links through both netlists), ``router_d4``
       sign-off
   * - 3
     - The corner tiles' link pins lie about 140 um from their ports, and the margin wire is not derived
       against the 340 ps port budget.
     - medium
     - The plan gives the longer wire. The top's port budgets are the specification's locked limits and are
       not changed.
     - ``router_d4`` sign-off (slack and port budgets), ``make d4-flat-timing``
   * - 4
     - Counts that reach D, 4D and 8D wrap at a power-of-two depth if sized ``$clog2(max)``, and no width is
       given.
     - medium
     - The plan's table Counts at D = 4 gives each range and width (``$clog2(max + 1)``, levels held at 7).
       No directed test of a full output unit's level was added.
     - ``d4-bench`` (all twelve runs at D = 4), ``router_tile_d4`` and ``router_d4`` coverage and mutants
   * - 5
     - The top's ECO delays the clock pin of ``u_tile6``, which takes hold margin from that tile's spine and
       column inputs, and no hold figure is given.
     - medium
     - The plan gives the final report's FF hold after the delay (+6.0 ps).
     - ``router_d4`` sign-off (hold at SS and FF), ``make d4-flat-timing`` (FF hold)
   * - 6
     - The tile's drop did not fall with its current density (3.35 to 3.38 mV), and the top's share was argued
       from a die average.
     - low
     - The density argument is gone. The top's share is argued from the worst instance's current a bump
       and stated as an estimate until measured.
     - ``router_d4`` sign-off (ir), ``make d4-ir-sum`` and ``make d4-ir-maps``
   * - 7
     - The halo does not say which layers it clears; on M7 it would leave the tiles unfed.
     - low
     - The plan states that it clears M1 to M6 and that the M7 straps still cross every tile.
     - ``router_d4`` sign-off (grid, ir, drc)
   * - 8
     - A D = 3 router facing a D = 4 router receives four credits a lane, and the credit assertion fires.
     - low
     - The plan states how each side behaves and that the derivative is tested with one depth at both ends
       of every link.
     - none (the bench has one depth)
   * - 9
     - The area split does not follow from 19,981 flops of 0.3645 um2 (7,283 against 7,288 um2).
     - low
     - The plan gives the netlist's own flop area (5,831 um2, 7,288 as scan flops).
     - tile synthesis and floorplan logs of ``make signoff-d4``
   * - 10
     - The 1.x plan gave 63.3% for 8,719 um2 of cells in a 13,858 um2 core, which is 62.9%.
     - low
     - The plan gives the final report's 8,753 um2, 63.2%.
     - 1.0 tile final report

The closure of the derivative (Router plan, section Closure at D = 4) was reviewed by one reviewer with only
the requirements and the plan. The fifth table lists its findings (1 to 7); finding 8 was raised when the port
ECO was planned, not by that review.

.. list-table:: Review of the derivative's closure
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - 1
     - The rule that delays no tile clock below 21 ps of hold is judged with the buffer's delay at FF, while
       hold is also signed off at SS, where the buffer takes about 31 ps. A tile with 21 ps of hold at FF and
       less than 31 ps at SS would be delayed and fail.
     - high
     - None in the layout: on the closure layouts the rule delays no tile clock, since every tile's inputs
       keep less than 21 ps of hold at FF. The ECO's routed repair and sign-off judge hold at SS, TT and FF.
     - ``router_d4`` sign-off (hold at every corner)
   * - 2
     - An idle global port facing a D = 3 router holds 3 credits a VC and reads credit level 2 against its own
       D = 4, so at zero load a head whose minimal port is that link can take the Valiant route.
     - high
     - No fix: the derivative keeps release 1.1's function, and the effect is performance only. The
       integration notes state it and that route mode 1 avoids the detours.
     - ``make link-depth`` (6 of 40 single heads took the Valiant route)
   * - 3
     - The assertion turned into a cover no longer flags an extra credit from an equal-depth partner.
     - medium
     - The count saturates at D, and the bench's own far ends check the router's side: no lane has more than
       D unused credits out, and every flit arrives on a credit (``link_depth`` run). A partner that returns
       too many credits is outside the block.
     - ``make link-depth`` and its self-test (preset counts overrun the far lanes)
   * - 4
     - The plan gave the router's extraction as reading setup from 2.2 ps above to 4.4 ps below sign-off,
       while its own case (+0.22 ps against -4.0 ps) reads 4.2 ps above.
     - medium
     - Corrected: the router's extraction read the worst setup from 1.7 ps below to 4.4 ps above sign-off's
       parasitics, and hold up to 2.9 ps above, so the stop at 5 ps of setup and 3 ps of hold covers the
       largest optimism.
     - Run record Derivative at D = 4: closure, section Flow against sign-off
   * - 5
     - The plan did not say whether the closure margins are the flow's or sign-off's figures.
     - medium
     - The plan and the run record give sign-off's figures (``signoff run --only slack`` on the closure
       layouts, and the release run) beside the flow's.
     - ``router_tile_d4`` and ``router_d4`` sign-off
   * - 6
     - With 96.7% of the flops in the tiles, tiles 34 to 45 ps late would move the flat mean by 33 to 44 ps,
       not about 29 ps.
     - medium
     - The 34 to 45 ps are the clock stage's estimate. On the final layout flat timing's reference register
       arrives 28.9 ps after the top's (604.8 against 575.9 ps, late), and the plan says so. Flat timing with
       its budgets counted from the top's reference register was not run.
     - ``make d4-flat-timing`` (listed in ``signoff/pending``)
   * - 7
     - The plan does not say that the top's terminal and local pins follow the tiles' moved link pins.
     - low
     - The top's pin script places each class's pins along the edge span of its tiles by wire length, so each
       lies near its tile's pin region. The longest terminal and local margin wire was not measured.
     - ``make d4-checks`` (pin sides only)
   * - 8
     - The port ECO lays the top out on the tile's views from before the port buffer, so its placement, tree and
       hold repair know the arcs of ``col_in1_flit[64]`` without the buffer, which the final tile changes.
     - medium
     - The top's ECO runs again on its routed layout with the tile's final views (``eco_ports``), and its final
       stage, sign-off and flat timing read only the final views and netlist. The buffer moves only paths
       through that one pin of each tile.
     - ``router_d4`` sign-off and ``make d4-flat-timing`` on the final views (run record Derivative at D = 4:
       closure, section Port ECO)

The repair of the derivative's link ports and output VC allocation (Router interface, sections Link signals, Port
state, Credits and Ordering and arbitration, and Router plan, sections Units and Derivative at D = 4) was
reviewed by one reviewer with only the requirements, the plan, the interface and the integration notes. The
sixth table lists its findings.

.. list-table:: Review of the link port and output VC repairs
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - 1
     - If a row input's VC pick ignored the turns, two row inputs that each wait for the output VC whose turn
       is the other's would present the wrong lane in every cycle, and neither output VC would ever be taken.
     - high
     - The turn gates eligibility, so the VC pick of a row input sees only lanes whose output VC is free and
       on its turn, or has no other waiter. The interface now says so.
     - ``fairness`` and every bench run at D = 2 to 5 (no stall)
   * - 2
     - A fall of ``link_up`` at one end only (a receiver that relocks alone) leaves the other end counting and
       sending in the old session: it resumes a cut packet and keeps credits that the far input has reset.
     - high
     - New duty of the link layer: it lowers ``link_up`` at both ends whenever it lowers it at one, and raises
       neither again until both have been low.
     - Rule only: the bench's link model keeps it, and no run breaks it on purpose
   * - 3
     - After a fall and rise of ``ready`` with ``link_up`` high, the partner's new start-up credits were not
       bound by the rule that raises ``link_up`` before the first credit, since that rule counted from the
       last rise of ``link_up``.
     - medium
     - The rule now counts from the partner's port coming up, and the link layer delivers each rise of
       ``ready`` as well as each fall in order with the credits.
     - Rule only
   * - 4
     - A flit chosen in the cycle before ``ready`` falls is neither sent nor counted.
     - medium
     - The output stops it as it stops a flit on a fall of ``link_up`` and discards its packet, counted once at
       its tail. The Port state section now says so.
     - Read from the RTL; no run toggles route enable in mid-packet
   * - 5
     - The interface carried the new rules while the notes called the derivative release 1.1's function, so a
       testbench of release 1.x written from the interface would check rules that 1.x lacks.
     - medium
     - The interface ends with section Release 1.x, which lists the differences, and the plan's section
       Derivative at D = 4 names the repairs and their patch.
     - Documents
   * - 6
     - The plan put every pointer update of the subswitch into its one-cycle grant, while the turns are
       registered a cycle ahead and cost a cycle after a take.
     - low
     - The plan now says that the turns only gate eligibility and add no stage, and what the cycle after a
       take costs.
     - ``workload`` at D = 2 to 5 against the throughput targets
   * - 7
     - Three small contradictions: the pending count after a fall is D less one on a VC that owes an aborted
       tail; the notes said "before" where the interface says "no later than"; the plan still called the credit
       check a cover on every port.
     - low
     - Each sentence corrected.
     - Documents
   * - 8
     - A fall of ``ready`` shorter than the link's round trip lets flits that the partner sent before it saw
       the fall reach the router after ``ready`` rises again, into VCs that it has emptied.
     - low
     - New duty: the link layer drops the flits and credits that the partner sent before it saw the router's
       last rise of ``ready``.
     - Rule only
