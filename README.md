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
ECO and signed off `router_tile_eco` and `router_eco` whole. The derivative at D = 4 (columns D = 4) comes from
one `make signoff-d4 THREADS=8` run from a fresh clone of commit 5df3690 with an empty build folder (17:03 to
19:01 on 2026-12-25), whose layouts are those of the port ECO in [Derivative at D = 4: closure](runs/d4_closure.rst)
byte for byte (tile DEF 246cd5ca..., top DEF 90b0471c...): `router_tile_d4` and `router_d4` whole, and the own
checks of its layouts. Both levels are SIGNOFF PASS (run with `--record`, not with the release bars); flat
timing fails at func SS, and every other own check passed. The derivative is not released (no release 2.0).
Later commits, up to the one that holds this README, add only records and documents.
The records are in [Run records](runs/README.rst).

| target (specification) | tile 1.0 | tile 1.1 (ECO) | top 1.0 | top 1.1 (ECO tile) | tile D = 4 | top D = 4 |
|---|---|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks |
| clock 676 ps at SS, setup | +12.3 ps | +11.3 ps | +13.3 ps | +13.1 ps | +4.3 ps | +1.3 ps (`u_register_file` adder path; links +1.6 ps) |
| hold at SS, TT and FF | +9.6 ps | +9.6 ps | +8.1 ps | +8.1 ps | +7.4 ps | +5.6 ps (FF) |
| slew, capacitance and fanout in func and shift | met | met | met | met | met (`col_in1_flit[64]`'s buffer put back by the port ECO) | met |
| router DRC, shorts and opens | 0 | 0 | 0 | 0 (layout of 1.0) | 0 | 0 (router) |
| uniform throughput, 11 flits a cycle | 12.88 at D = 3 | 12.32 | same bench | same bench | 13.84 at D = 4; 9.78 at D = 2 (at least 8) | 13.84 at D = 4 (goal met) |
| no-load latency, 10 cycles at most | 9 cycles | 9 cycles | same bench | same bench | 9 cycles | same bench |
| outline (goal) | 14,113 um2 (at most 14,114) | 14,113 um2 | 176,638 um2 (at most 176,700) | 176,638 um2 | 17,935 um2 (at most 17,935), 63.6% of the core | 214,562 um2 (at most 214,562), channels 11.736 um |
| static IR drop, 3% of 0.7 V at 1.25 times the workload (2.4% at it) | 0.50% | 0.48% | 1.02%; 1.44% summed at a tile | 1.03%; 1.41% summed at a tile | 0.58% (4.08 mV) | 1.13% (7.91 mV); 1.33% summed at a tile |
| power at the workload, TT | 16.9 mW | 17.1 mW | 155.2 mW | 156.6 mW | 18.2 mW | 167.2 mW |
| coverage, 90% of lines and branches | 100%, 98.96% | 100%, 99.00% | 100%, 99.29% | 100%, 99.31% | 100%, 99.00% | 100%, 99.31% |
| mutants caught, 85% (control 70%) | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 (14 proved equivalent) | 29 of 30, 19 of 20 (17 and 94 proved equivalent) |
| ECO size (goals): cells added, removed, nets routed again | | 109, 44, 252 (at most 250, 100, 1,000) | | layout unchanged (`make eco-top-unchanged`) | | |
| flat timing across both levels (`make flat-timing`) | | | func SS setup +7.4 ps, FF hold +8.3 ps | func SS setup +4.4 ps, FF hold +8.3 ps, shift met | | func SS setup -26.4 ps over 1,293 endpoints (listed), FF hold +9.6 ps, shift met |
| equivalence of the routed netlists to the RTL (`make equiv`) | proved | proved (patched RTL) | proved | proved (patched RTL) | proved (D = 4 RTL) | proved (D = 4 RTL) |
| scan shift through every chain (`make scan`) | 8 chains | 8 chains | 17 chains | 17 chains | 8 chains | 17 chains |
| floorplan and scan targets (`make checks`) | pass | pass | pass | pass | pass (63.6%, SLVT 14.5%) | pass (SLVT 0.0%) |
| four-state run from reset (`make xcheck`) | | | pass | pass (patched RTL) | | pass (D = 4 RTL) |

## Closed and open

RTL freeze is at commit 3bdaf35. Release 1.1 changes the RTL only through the patch in `eco/`, applied to a copy.

Closed:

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
- Derivative at D = 4: both levels laid out by the 1.x scripts from release 1.1's function with `BUFFER_DEPTH`
  = 4, inside the locked outline goals (tile 133.92 um square, 17,935 um2, 63.6% of its core after closure;
  top 603.396 by 355.590 um, 214,562 um2, channels 11.736 um). The closure ([Derivative at D = 4:
  closure](runs/d4_closure.rst)) found why the flow and sign-off disagreed (the router's own extraction read up
  to 11% less capacitance on the top's clock trunk) and why the link ports missed (the corner tiles' global links
  had their pins on the far half of the tiles' outer edge, 140 um from their ports). The final stage of each level
  now extracts as sign-off does, and its reports agree with sign-off's in sign (top +1.18 against +1.27 ps, tile
  +4.66 against +6.44 ps), so the flow gate passes with no pending row of its own. The link pins moved into the first
  60% of the outer edge, and the top's setup went from -4.0 to +1.3 ps at sign-off.
- The derivative's bench at both ends of the depth range (`make depth-range`): all twelve runs pass at D = 2 and
  D = 5, and the workload gives 9.780 flits a cycle at D = 2 against the specification's 8 (13.906 at D = 5).
  Links between depths (`make link-depth`): far ends of depth 3 on a D = 4 router and of depth 4 on a D = 3
  router lose and overrun no flit, and the credit counts stay within the far lanes; the release 1.1 credit
  assertion that fired on the second case is a cover in the derivative's patch, with a netlist unchanged by it
  ([Derivative: depth range and links between depths](runs/d4_depths.rst)). Both run in CI.
- The surviving mutants (tile 14, top 17 and 94) are proved equivalent at the router's ports on the derivative's
  RTL by `make mutant-proofs`, along the whole path of the VC field and the tile's reset, each proof seen to fail
  on a bad variant ([Derivative at D = 4: surviving mutants](runs/d4_mutants.rst); its limits are listed below).
  Tile mutant 12 is set aside by sign-off's own rule (a clock gate's test pin, held by `scan_en` at 0).
- The derivative's hand-off views build and read back (`make handoff-d4`, 44 files, 18 checks), and `make
  handoff-arcs-d4` compares the top's view with flat timing at its reset and ring pins (within 0.8 ps, the view
  the pessimistic side). The SDC reference pins chosen at SS lie at most 2.49 ps from the FF mean, against a
  window of 33.8 ps ([Hand-off views of the derivative at D = 4](runs/d4_handoff.rst)). These ran on the
  derivative's first layouts. On the port-ECO layouts, in the clone of the run above, `make handoff-d4` wrote 44
  files and passed its 18 checks (19:01 to 19:04; its manifest gives both levels as PASS), and `make
  handoff-arcs-d4` finished every view and flat session (19:04 to 19:15; the view the pessimistic side at the
  reset pins, `rst_n` 623.0 against 645.2 ps of bound left at FF), as it had on the closure layouts.
- The tile's port buffer on `col_in1_flit[64]` is closed by a port ECO at both levels (`PORT_ECO`, set by
  `make d4-TARGET`): the tile's ECO layout, whose views closed the top, gets its buffer back in a stage of its own
  (`flow/router_tile/ports.tcl`), the top is laid out up to its ECO on the views from before it, and its ECO runs
  again on its routed layout with the tile's final views (`eco_ports`, +2.69 ps against +2.87 ps before it). In
  the run above both levels are SIGNOFF PASS: `router_tile_d4` with 27 checks (+4.34 ps of setup, +7.43 ps of
  hold), `router_d4` with 29 (+1.29 ps, +5.59 ps). A top laid out anew on the changed tile had not closed (-28.1
  to -63 ps, with its register file placed elsewhere and the spine congested; [Derivative at D = 4:
  closure](runs/d4_closure.rst), sections Register file placement and Port ECO).
- The closure had a design review of its own, whose seven findings are in [Design review](doc/design_review.rst),
  table Review of the derivative's closure, with an eighth on the port ECO.
- CI: `make ci THREADS=4` with an empty `HOME` passed all 32 steps in 31 minutes in a fresh clone of commit
  c9eaafd (17:26 to 17:57 on 2026-12-25), the derivative's lane with the depth range and links between depths
  included, beside the derivative's run above.
- Releases 1.0 and 1.1 still build unchanged: in fresh clones of commits b0aa3f3, c084409, 5b5c887 and c9eaafd,
  after the closure's and the port ECO's flow changes, the 1.0 rebuild passed `make release-1.0-check`, and the 1.1 ECO rebuilt on it gave
  the release 1.1 build's tile DEF, GDS, netlist, LEF, Liberty and SPEF and top DEF, netlist, GDS and SPEF byte
  for byte (12 of 12; [Derivative at D = 4: closure](runs/d4_closure.rst), section Releases 1.0 and 1.1).

Open:

- The derivative is not released (release 2.0 is not made). Its miss, in `signoff/pending` with its figure:
  flat timing misses func SS by 26.4 ps over 1,293 endpoints on the tiles' link inputs (28.5 ps on the closure
  layouts), because it counts the port budgets from the mean of all registers, which the top's tree puts about
  30 ps after the top's own registers that sign-off counts from, and each link input's window of setup and hold
  (9 to 19 ps) cannot hold that offset at both corners. Three attempts (tiles lifted one level, link budgets that
  moved the hold padding into the tile, a tree with the tiles 5 to 13 ps late) each left the top at -12.6 to
  -25.8 ps ([Derivative at D = 4: closure](runs/d4_closure.rst), section Flat timing: three attempts). `make
  signoff-d4 RELEASE=1` was not run: flat timing would fail it, and its release bars need a record run of the
  same commit first (the run above).
- The derivative's margins are thinner than 1.x's: top setup +1.3 ps (`u_register_file.discard_tile_sum` to
  `discard_amount`, two of the kit's full adders between registers clocked 76 ps apart) and +1.6 ps on the link
  input `local5_in_flit[50]` into `u_tile6`, hold +5.6 ps; tile setup +4.3 ps (+6.4 ps before its port buffer), hold
  +7.4 ps. The link inputs'
  setup and hold add up to windows of 9 to 19 ps, which the 5% derates on a tree of about 520 ps, with no credit
  for the clock path shared with the port budgets' reference register, and the hold buffers at FF limit.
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
| `make depth-range` | the derivative's bench at D = 2 and D = 5, each workload against its throughput target |
| `make link-depth` | the derivative's bench against far ends of another depth (D = 4 with 3, D = 3 with 4) |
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
