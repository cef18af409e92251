# Ironbridge-RTR group router

Ironbridge-RTR is the 16-port group router of a Dragonfly fabric chiplet. It switches 72-bit flits between four
terminal, seven local and five global links, with four virtual channels a link, credit flow control, minimal,
Valiant and progressive adaptive routing from ring-written tables, and a register ring on its own 125 MHz clock.
The switch is a tiled crossbar: eight hardened `router_tile` blocks in two rows of four under the top `router`,
which holds the spine registers, congestion sensing, the ring stop, the counters and the reset synchronizers.
It is built in the ASAP7 PDK for a 676 ps clock at the slow corner.

![Routed top and tile](doc/images/router.png)

The specification is in the [Ironbridge-RTR group router](doc/index.rst) documents: the plan with floorplan and clocking, the interface with every
port and register, the integration notes for chip integration, the review table and the protocol models.

## Targets and results

Release 1.0 figures come from one `make signoff THREADS=8` run from a fresh clone of commit 021d1ae with an
empty build folder (84 minutes, 07:56 to 09:21 on 2026-12-24): tile sign-off run 10 and top sign-off run 8.
Release 1.1 figures come from one `make eco-signoff THREADS=8` run from a fresh clone of commit 0671274 with an
empty build folder (20:05 to 21:54 on 2026-12-24), which rebuilt the 1.0 databases, applied the functional
ECO and signed off `router_tile_eco` and `router_eco` whole. The derivative at D = 4 (columns D = 4) carries the
repair of its link ports and output VC allocation on a tile of 136.08 um, and comes from one `make signoff-d4
THREADS=8` run from a fresh clone of commit 3cafd7d with an empty build folder (from 20:14 on 2026-12-26) and the
bench of commit 14f421f, which laid out both levels (tile DEF ab27de60..., top DEF 0354d0e5...) and ran
`router_tile_d4` whole with `--record` (the top's sign-off was stopped before its verdict) and the own checks
of the layouts ([Derivative at D = 4:
tile outline after the repairs](runs/d4_tile_outline.rst), section Whole run of 3cafd7d). Its top column comes
from a top-only check of commit 14d87e8, which adds a hold buffer trim on the link inputs into the tiles (03:38
to 05:59 on 2026-12-27): a fresh clone whose build folder held that run up to the top's port ECO, where `make
d4-top` redid the trim, the final stage and the GDS (top DEF 15ee6f58...), and `router_d4` was signed off whole
with the tile's sign-off of the run of 3cafd7d beside the own checks of the top ([Derivative at D = 4: tile
outline after the repairs](runs/d4_tile_outline.rst), section Top-only check of 14d87e8). That is not one run of
both levels, so the derivative is not yet signed off as a whole. The derivative is not released (no release
2.0). The records are in [Run records](runs/README.rst).

| target (specification) | tile 1.0 | tile 1.1 (ECO) | top 1.0 | top 1.1 (ECO tile) | tile D = 4 | top D = 4 |
|---|---|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks (top-only check of 14d87e8) |
| clock 676 ps at SS, setup | +12.3 ps | +11.3 ps | +13.3 ps | +13.1 ps | +6.4 ps (`row_in2_flit[3]`) | +16.6 ps |
| hold at SS, TT and FF | +9.6 ps | +9.6 ps | +8.1 ps | +8.1 ps | +9.5 ps (FF) | +4.0 ps (FF, `local1_in_flit[12]` into `u_tile4`) |
| slew, capacitance and fanout in func and shift | met | met | met | met | met (no port buffer put back) | met |
| router DRC, shorts and opens | 0 | 0 | 0 | 0 (layout of 1.0) | 0 | 0 (router) |
| uniform throughput, 11 flits a cycle | 12.88 at D = 3 | 12.32 | same bench | same bench | 13.87 at D = 4; 9.02 at D = 2 (at least 8) | same bench (passed) |
| no-load latency, 10 cycles at most | 9 cycles | 9 cycles | same bench | same bench | 9 cycles | same bench |
| outline (goal) | 14,113 um2 (at most 14,114) | 14,113 um2 | 176,638 um2 (at most 176,700) | 176,638 um2 | 18,518 um2 (at most 18,518), 63.0% of the core | 220,278 um2 (at most 220,278), channels 11.736 um |
| static IR drop, 3% of 0.7 V at 1.25 times the workload (2.4% at it) | 0.50% | 0.48% | 1.02%; 1.44% summed at a tile | 1.03%; 1.41% summed at a tile | 0.37% (2.57 mV) | 0.92% (6.45 mV); 1.14% summed at `u_tile1` |
| power at the workload, TT | 16.9 mW | 17.1 mW | 155.2 mW | 156.6 mW | 18.6 mW | 170.6 mW |
| coverage, 90% of lines and branches | 100%, 98.96% | 100%, 99.00% | 100%, 99.29% | 100%, 99.31% | 100%, 99.10% | 100%, 99.36% |
| mutants caught, 85% (control 70%) | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| ECO size (goals): cells added, removed, nets routed again | | 109, 44, 252 (at most 250, 100, 1,000) | | layout unchanged (`make eco-top-unchanged`) | | |
| flat timing across both levels (`make flat-timing`) |  |  | func SS setup +7.4 ps, FF hold +8.3 ps | func SS setup +4.4 ps, FF hold +8.3 ps, shift met |  | func SS setup +5.3 ps, FF hold +9.5 ps, shift met |
| equivalence of the routed netlists to the RTL (`make equiv`) | proved | proved (patched RTL) | proved | proved (patched RTL) | proved (D = 4 RTL) | proved (D = 4 RTL) |
| scan shift through every chain (`make scan`) | 8 chains | 8 chains | 17 chains | 17 chains | 8 chains | 17 chains |
| floorplan and scan targets (`make checks`) | pass | pass | pass | pass | pass (63.0%, SLVT 15.7%) | pass (SLVT 0.0%) |
| four-state run from reset (`make xcheck`) | | | pass | pass (patched RTL) | | pass (D = 4 RTL, run of 3cafd7d) |

## Closed and open

RTL freeze is at commit 3bdaf35. Release 1.1 changes the RTL only through the patch in `eco/`, applied to a copy.

Closed:

- Link ports, output VC allocation and two checks of the derivative are repaired in its RTL
  (`d4/rtl_link_ports.patch`), and both levels were laid out again from synthesis ([Derivative at D = 4: link port
  and output VC repairs](runs/d4_link_repairs.rst)). An output drops credits that arrive while its `link_up` is low,
  so a partner session that ended unseen no longer lets D + 1 flits into a far lane; the flit and the credit that
  the registered pins still show in the first cycle of a fall count as not sent, and the link layer drops them
  (Router interface, sections Link signals, Port state and Credits); each output VC is given round robin among
  the row inputs and source rows whose heads wait for it; the ring stop's handshake checks hold at every clock
  ratio; the credit check is an assertion on equal-depth ports again. The bench's new runs `link_fall`,
  `link_session`, `fairness` and `slow_clock` fail on the sources before the repair and pass after it at D = 2, 3,
  4 and 5, and `make credit-beyond-selftest` shows the assertion stopping a credit beyond D at every depth. A review
  of the changed rules found eight faults, fixed in the text or the design (Design review, sixth table).
- Tile outline of the repaired derivative: the tile floorplan allows 10% over the scan netlist, the growth that
  the repaired layouts measured, so the side rounds up to 136.08 um (18,518 um2, the specification's limit) and
  the top to 612.036 by 359.910 um (220,278 um2) with the same bands; `make d4-checks` reads 63.0% of the tile's
  18,225 um2 core (11,480 um2 of cells), and its `signoff/pending` row is gone. Every tile has nine bumps over
  it, and the bump script writes the same power sources ([Derivative at D = 4: tile outline after the
  repairs](runs/d4_tile_outline.rst)).
- `router_tile_d4` is signed off: SIGNOFF PASS with 27 checks in the whole run of 3cafd7d (+6.4 ps of setup at
  SS, +9.5 ps of hold at FF, DRC, LVS, IR drop 0.37%, 18.6 mW, coverage 100% and 99.10%, mutants 28 of 30 and
  control 19 of 20). In that run the top's sign-off was stopped before its verdict, and flat timing failed
  at func SS.
- Hold buffer trim on the derivative's top (commits 7409f18, 8ca1a83, 14d87e8): flat timing counts the port
  budgets from a reference register 13.7 ps later at SS than sign-off's and read 16.1 ps less setup than the views
  on the link inputs into the tiles. After its ECOs the top now removes, on each link input below 20 ps of setup
  on the views, the one hold buffer of its own that gives the most while 3 ps of hold stay at FF, and resizes
  buffers on the inputs that no removal reached (Router plan, section Closure at D = 4). On the layout of the run
  of 3cafd7d it removed 478 buffers and resized 46 cells with no routing violation. In the top-only check of
  14d87e8 (the tile and its sign-off of the run of 3cafd7d), `router_d4` passes sign-off whole (SIGNOFF PASS, 29
  checks: +16.6 ps of setup at SS, +4.0 ps of hold at FF, DRC, LVS, IR drop 0.92%, 170.6 mW, coverage 100% and
  99.36%, mutants 28 of 30 and control 19 of 20), and every own check of the layouts passes: flat timing (func SS
  +5.3 ps, FF hold +9.5 ps, shift met), `d4-checks`, scan shift, equivalence, flow gate, early checks, the IR sums
  (at most 1.14% at `u_tile1`) and maps. The `signoff/pending` row of flat timing is gone ([Derivative at D = 4:
  tile outline after the repairs](runs/d4_tile_outline.rst), sections Hold buffer trim on the top's link inputs
  and Top-only check of 14d87e8).
- Own checks of the whole run of 3cafd7d that passed: `d4-checks` (the tile at 63.0% of its core, SLVT 15.7%;
  the top's pins, orientations and scan targets), `d4-bench` (all sixteen runs at D = 4), the four-state run,
  `identity-cycle`, scan shift through every chain, equivalence of both routed netlists to the D = 4 RTL, the
  flow gate and the early checks. Flat timing failed at func SS there (repaired by the trim, above).
- Surviving mutants of the repair's RTL are answered by tests: the `fairness` run of commit 14f421f checks, at
  every local, global and terminal output, that a head right behind another row input's tail keeps the no-load
  latency, that heads waiting for a tail take the output VC in turn from the next cycle and never in the cycle
  after a take, and that a row input divides itself evenly between its eligible lanes (Router interface, sections
  Ordering and arbitration and Latency). On sign-off's own mutant models it catches tile 18 and 30 and top 13, 91
  and 94, and `signoff run --only lock,design,bench,coverage,mutants` with that bench reads tile 28 of 30 (control
  19 of 20) and top 28 of 30 (control 19 of 20). `make mutant-proofs` passed on the repaired RTL, so tile 15, top
  17 and top 96 stay proved equivalent at the router's ports ([Derivative at D = 4: link port and output VC
  repairs](runs/d4_link_repairs.rst), section Surviving mutants answered again).
- Specification: each reset minimum is the longer of its ns figure and a count of `clk` and `ring_clk` cycles, and
  ten sentences that left an outcome open or contradicted another are exact (Router interface and Router plan).
- Release 1.1 is released: both ECO configurations pass sign-off with the release bars in one fresh clone, and
  `make handoff` there built the 1.1 views (section Release 1.1, tag `v1.1`).
- Release 1.0 is signed off at both levels (table above), and `make signoff` still gives it: in the release 1.1
  clone at commit 8c0af8b, `make signoff RELEASE=1` found the rebuilt layouts and netlists equal to the
  release's hashes (`make release-1.0-check`) and passed both levels with the release bars and every own check
  ([Sign-off from a fresh clone](runs/make_signoff.rst), section Release 1.0 rebuilt after release 1.1).
- Release 1.1 specification: each router number has its own primitive polynomial for the intermediate group
  draw, the own group is added into each step, and the fixed point is left by a flip of bit 15 (Router
  interface, section Intermediate group draw). Two design reviews of the changed plan found eight faults. They
  and the 1.0 fault are in [Design review](doc/design_review.rst), table Review of the identity in the draw,
  with their fix or reason and the test or run that covers each.
- The reference model steps every port's generator as the specification states. The patched `par` run places
  each of its 20 IDENTITY writes in mid-traffic to one cycle and checks every head that could divert against the
  model (10,274 heads, 0 unchecked, seed 1). It fails on the 1.0 RTL at the first Valiant heads after a write.
  The other eleven runs leave their writes unplaced and check little. The two seed mutants of 1.0, applied by
  hand to the patched RTL (`make eco-seed-mutants`), are both caught by the `par` run, since the mutant draw of
  1.1 holds neither ([Release 1.1 testbench: predicted draws](runs/router/eco_bench.rst)).
- The functional ECO copies the generators' cones from the resynthesized netlist into the signed-off tile (109
  cells added, 44 removed, none of the rest moved or resized, 252 nets routed again), and the top keeps its 1.0
  layout on the new tile's views. Both ECO configurations pass sign-off whole, with their `[frozen]` tables and
  goals. On the ECO layouts, `make eco-signoff` also ran flat timing, the IR sums and maps, scan shift,
  equivalence, the four-state run and the floorplan and scan targets, and all passed ([Release 1.1 functional
  ECO](runs/eco_1.1.rst)).
- The 1.1 top's GDS holds each kit cell once under its own name (`flow/lib/gds_merge.py`), and the hand-off GDS
  check counts renamed and duplicate cells; it fails on the 1.0 stream with 70 of each ([Hand-off views](runs/router/handoff.rst)).
- The top's timing views no longer time the reset pins against their clocks, where the 1.0 views were
  optimistic by 415.1 ps on `rst_n` at SS; the bounds go to the integrator in `router.chip.sdc`
  ([Integration notes](doc/integration.rst), section Reset pins in the timing view).
- The IDENTITY change cycle is bounded from the RTL against the ring access and written into Router
  interface. The derivative's patched bench checks it in the `par` run at D = 3 and D = 4 on release 1.1's RTL
  (`make identity-cycle`: 20 of 20 placed writes at the fifth `clk` edge after their accept at both depths),
  and a copy of the RTL that takes the identity one cycle late fails it at both depths
  (`make identity-cycle-selftest`: 23 and 24 writes off). Release 1.1's bench and everything that its ECO reads
  are unchanged.
- Derivative at D = 4: both levels are laid out from synthesis on the repaired RTL, inside the locked outlines
  (tile 136.08 um square, 18,518 um2; top 612.036 by 359.910 um, 220,278 um2, channels 11.736 um), by the
  scripts of the closure ([Derivative at D = 4: closure](runs/d4_closure.rst): extraction as sign-off's, link pins
  in the first 60% of the outer edge, the ECO margins) and the port ECO, which put back no tile port buffer on this
  layout. The top's ECO took five rounds from -61.4 ps to +6.3 ps; in its second round one detailed routing call
  left 37 violations, which stopped the first whole run (commit 2c2138b), and the ECO now calls the router again
  from the wires left, up to three times (commit 3cafd7d; the second call closed them).
- The derivative's bench at D = 2, 3 and 5 (`make depth-range`, all sixteen runs; 9.018, 12.704 and 14.394 flits a
  cycle against 8, 8 and 11) and between depths (`make link-depth`: far ends of depth 3 on a D = 4 router and of
  depth 4 on a D = 3 router built with `ROUTER_DEEPER_FAR_ENDS`, no flit lost or overrun), with their self-tests
  and `make credit-beyond-selftest`, passed in CI at commit ab8bdea ([Derivative: depth range and links between
  depths](runs/d4_depths.rst) for the method).
- The surviving mutants of the derivative before the repair (tile 14, top 17 and 94; tile 15, top 17 and 96 after
  it) are proved equivalent at the router's ports by `make mutant-proofs` ([Derivative at D = 4: surviving
  mutants](runs/d4_mutants.rst)), on the RTL of that time and again on the repaired RTL.
- The closure had a design review of its own, whose seven findings are in [Design review](doc/design_review.rst),
  table Review of the derivative's closure, with an eighth on the port ECO.
- CI: `make ci THREADS=4` with an empty `HOME` passed all 33 steps in a fresh clone of commit ab8bdea (14:56 to
  16:02 on 2026-12-26, 66 minutes on a machine shared with the derivative's whole run), the derivative's lane with
  the depth range at D = 2, 3 and 5 (the new `fairness` cases included), links between depths and the
  credit-beyond self-test included. Later commits change the derivative's tile allowance, the top ECO's routing
  calls, records and this README, and CI was not run again by hand.
- Releases 1.0 and 1.1 still build unchanged: in fresh clones of commits b0aa3f3, c084409, 5b5c887, c9eaafd and
  11f70ad (the last with the flow changes of the repair; only the tile DEF and top SPEF of 1.1 were compared there),
  after the closure's and the port ECO's flow changes, the 1.0 rebuild passed `make release-1.0-check`, and the 1.1 ECO rebuilt on it gave
  the release 1.1 build's tile DEF, GDS, netlist, LEF, Liberty and SPEF and top DEF, netlist, GDS and SPEF byte
  for byte (12 of 12; [Derivative at D = 4: closure](runs/d4_closure.rst), section Releases 1.0 and 1.1). They were
  not rebuilt after commit 3cafd7d, whose second and third routing calls of the top's ECO run only where the
  first leaves violations: in the 1.0 rebuilds of the `make release-1.0-check` clone of 11f70ad and of CI at
  ab8bdea the top's one ECO round reads "0 violations left" after its one call, and release 1.1 keeps the 1.0
  top.

Open:

- The derivative is not yet signed off as a whole: no single `make signoff-d4` run has laid out and signed off
  both levels with the trim (commit 14d87e8 or later). The tile's verdict comes from the whole run of 3cafd7d
  and the top's from the top-only check of 14d87e8, whose build held that run up to the top's port ECO. The
  whole run takes about 4.7 hours and did not fit in the session after the trim was checked. Its hold margin on
  the link inputs is thin by design: +4.0 ps at FF on the views (the trim keeps 3 ps), where flat timing reads
  more.
- The derivative is not released (no release 2.0): `make signoff-d4 RELEASE=1`, which compares with a record run
  of the same commit and allows nothing open, was not run.
- Survivors of the whole run of 3cafd7d (tile 15 and 23, control 96; top 11 and 17, control 96): tile 15, top 17
  and top control 96 are proved equivalent at the router's ports (`make mutant-proofs`, last run on the repaired
  RTL, which this layout keeps). Tile 23 (a turn of VC 2 at global0, which a global output never carries), top 11
  (VC 2 head takes of one row input in tile 0, at a place that a header keeping the specification's rules does not
  reach) and tile control 96 (one turn of tile 0 held open, likewise) are read from their place and the cases'
  reach, and not proved.
- Hand-off of the derivative on the 136.08 um tile: in the top-only check's clone at commit 356cd37, `make
  handoff-d4` wrote the views of the trimmed top (44 files), passed its 18 read-back checks (`router.chip.sdc`
  bounds `rst_n` by 618 ps and `ring_rst_n` by 637 ps) and wrote the manifest with both verdicts PASS, the
  tile's from the whole run of 3cafd7d and the top's from the top-only check, so it does not stand for one run.
  `make handoff-arcs-d4` printed the same arcs as on the untrimmed top: the bounds and setup arcs of the view
  are pessimistic, but two hold arcs of the ring pins are optimistic by up to 1.9 ps (`ring_in_data[5]` hold
  time, earliest `ring_out_data[29]` 1.5 ps late, at SS); the cause was not looked for, and Integration notes
  asks for 2 ps of hold margin there ([Hand-off views of the derivative at D = 4](runs/d4_handoff.rst), sections
  Layouts on the 136.08 um tile and Trimmed top).
- The port ECO stages stay in the derivative's build. The tile's port stage put back no buffer (its views before
  and after are equal byte for byte), but the top's port ECO changed the layout through its routed repair (one
  kept round), and the trim starts from its result; without the stages the top would be another layout.
- The mutant proofs start from zeros, restate the reset tree, the subswitch's credit register and the top's row
  credit mapping in one proof, read the tile's internal wiring from the RTL (a whole-tile proof gave no answer in
  19 minutes), and assume core resets of at least 4 cycles.
- The top's `[frozen]` table starts from the 1.0 netlist (ports, netlist, logic), because sign-off refuses a
  start DEF that equals the final one, which the 1.1 top's DEF does. Placement, pins, outline and wiring rest on
  `make eco-top-unchanged`, which compares the two DEFs byte for byte.
- The flip alone cannot keep two ports of one router apart in every case: a first IDENTITY write after reset
  can join two ports for six identities, in one cycle out of 65,535, and later writes for any identity. The
  second compare that would close this missed the clock by 154 ps in the ECO.
- Release 1.1's own bench still keeps every cycle up to 150 core cycles after an accepted IDENTITY word as a
  candidate. The bound is now in Router interface (section Intermediate group draw: in effect from the cycle
  after the fifth `clk` edge after the `ring_clk` edge that accepts the write, or the sixth when the request
  meets its first synchronizer flop too late) and the derivative's bench checks it (closed list), but the
  sixth-edge case is read from the RTL only, since simulation has no metastability or wire delay.
- The hand-off SDC reference pins are chosen at SS only (at most 2.49 ps off the FF mean on the derivative),
  and the three SPEF corners are equal (one set of extraction rules).
- The first cycle of a `link_up` fall: `out_valid` and `in_credit_valid` are driven by registers and can still be
  high in it, because a path from `link_up` to them would need 340 ps in and 340 ps out of the 676 ps cycle on
  local and global ports. The repair makes both harmless instead (not counted as sent, dropped by the link
  layer, and a credit arriving then dropped by the output), so the pins differ from a reading of the issue that
  wants them low in that cycle.
- The repair depends on new duties of the link layer (Router interface, section Link signals). A link layer that
  delivers credits before `link_up` rises, as release 1.x allowed, loses them at the derivative, and the VCs
  concerned stall until the link next comes up. Releases 1.0 and 1.1 keep the five faults (Router interface,
  section Release 1.x).
- The `fairness` run's first case (four terminals against the row's global inputs) fails before the repair only at
  D = 2 within its 1,000-cycle window; its second case (all 16 inputs) fails before at every depth. Its follow
  and turn cases need 3 column credits and do not run at D = 2, and its VC-turn cases leave out `local6` into
  column 3, where the only output with four VCs is its own (the run prints both). No run toggles route enable in
  mid-packet, so the discard of a flit stopped by a fall of `ready` is read from the RTL only.
- The bench's runs take 109 s (tile) and 151 s (top) together in sign-off, against the 40 s that sign-off advises.
- Not run: `.ci/run` itself (its package install).

## Release 1.1

Release 1.1 is commit 1555272 (tag `v1.1`). Against the commit of the `make eco-signoff` run above it adds only
records, documents and the top configuration's goals of no cell added, removed or resized. `make eco-signoff
RELEASE=1 THREADS=8` ran from a fresh clone with an empty build folder (22:39 on 2026-12-24 to 00:24 on
2026-12-25) and passed every step, with both sign-off runs under the release bars:

```
SIGNOFF PASS router_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
SIGNOFF PASS router_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

Each run's record check found its figures equal to the committed record, so the table above holds for the
release. In the same clone `make handoff` wrote 44 files and passed its 18 read-back checks, and `make
handoff-arcs` compared the 1.1 top's view with flat timing at its reset and ring pins
([Release 1.1 functional ECO](runs/eco_1.1.rst), section Release runs, and [Hand-off views](runs/router/handoff.rst),
section Release 1.1).

What changed since 1.0:

- The intermediate group draw depends on IDENTITY: each router number has its own feedback word, the own group
  is added into each step, and the fixed point is left by a flip (Router interface, section Intermediate group
  draw). Write IDENTITY before the tables after each core reset.
- The tile's netlist, GDS, Liberty views and SPEF are new (109 cells added and 44 removed by the functional
  ECO). Its LEF, pins, outline, clock tree and the placement of every other cell are those of 1.0.
- The top's netlist, DEF and LEF are those of 1.0 byte for byte. Its GDS holds each kit cell once under its own
  name, and its timing views carry no check on the reset pins; `router.chip.sdc` gives their bounds.
- Sign-off configurations `router_tile_eco` and `router_eco` include the same locked limits as 1.0, with
  `[frozen]` tables and the ECO's size as goals.

## Release 1.0

Release 1.0 is commit 04a8017 (tag `v1.0`), which adds only records, documents and the hand-off scripts to the
commit of the `make signoff` run above. In the same fresh clone, `signoff run --release` passed at both levels
(2026-12-24): `router_tile` SIGNOFF PASS with 28 checks (09:36 to 10:14) and `router` SIGNOFF PASS with 30
checks (10:14 to 11:13), each comparing its figures with the record. `make handoff` in that clone wrote 43 files
and passed its 18 read-back checks; its manifest is in [runs/router/handoff.rst](runs/router/handoff.rst),
section Release build. The testbench's table sweep and the mutant proofs came after the release.

## Building

Every result is rebuilt from the committed files by make, in `build/` (a link to a scratch folder is fine).
`make help` lists every rule.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs on the RTL (`make eco-bench`: on the patched RTL of release 1.1) |
| `make tile-final tile-gds` | the tile from synthesis to its routed views, netlist, SPEF and GDS |
| `make top` | the top from synthesis to GDS, on the tile's views and GDS |
| `make signoff` | release 1.0: both levels to GDS, each signed off whole, and the own checks (`RELEASE=1`: the release bars) |
| `make eco-signoff` | release 1.1: the 1.0 databases where missing, the ECO of both levels, their sign-off and the own checks |
| `make release-1.0-check` | the rebuilt 1.0 layouts and netlists compared with the hashes of release 1.0 |
| `make eco-seed-mutants` | the two seed mutants of 1.0 on the patched RTL, each of which the bench must catch |
| `make handoff` | the release 1.1 views for chip integration in `build/handoff`, each read back, with IR maps and a manifest |
| `make signoff-d4` | the derivative at D = 4: both levels to GDS in `build/d4`, each signed off whole, and the own checks |
| `make d4-TARGET` | any target above on the derivative, in `build/d4` (`make d4-top`, `make d4-flat-timing`) |
| `make identity-cycle` | the IDENTITY change cycle checked by the derivative's bench at D = 3 and D = 4 |
| `make handoff-d4` | the derivative's views and manifest in `build/d4/handoff`, from its layouts and sign-off runs (`make handoff-arcs-d4`: its top view against flat timing) |
| `make depth-range` | the derivative's bench at D = 2, 3 and 5, each workload against its throughput target |
| `make link-depth` | the derivative's bench against far ends of another depth (D = 4 with 3, D = 3 with 4) |
| `make credit-beyond-selftest` | a partner of the same depth returning a credit beyond D, which must stop on the output's assertion at D = 2 to 5 |
| `make mutant-proofs` | the proofs that the surviving mutants change nothing at the ports, on the derivative's RTL (outside CI) |
| `make ci` | what CI runs (`.ci/run` installs what it needs and calls it) |

CI runs sign-off's lock, design and bench checks of every configuration (coverage and mutants at the 1.x top),
the 1.x flow through detailed routing, GDS and the 1.1 ECO, the early checks, the flow gate, equivalence, the
floorplan and scan targets and scan shift of the 1.x layouts. For the derivative it runs, in a lane of its own,
the lock, design and bench checks of `router_tile_d4` and `router_d4`, `make identity-cycle`, `make
depth-range` and `make link-depth` with their self-tests, and the early check of its placed tile. It leaves to `make signoff-d4` the derivative's routed layouts, their
whole sign-off at both levels, the early check of its top, flat timing, IR sums and maps, scan shift,
equivalence, the four-state run and the floorplan and scan targets.

The project needs the sign-off command `signoff`, which judges each level against the specification's locked
limits in `signoff/*.limits.toml`. Only its SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence checking run in the tools named in [Tools](tools/README.rst), which also
lists their versions and which tool runs each step.
