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
one `make signoff-d4 THREADS=8` run from a fresh clone of commit 3df0267 with an empty build folder (04:30 to
06:25 on 2026-12-25), moved to commit f358064 (a fix of the scan shift's netlist paths) while its tile was
signed off: `router_tile_d4` and `router_d4` whole, and the own checks of its layouts. The derivative is not
released, and not signed off: the top misses setup by 4.0 ps at sign-off and flat timing misses by 20.1 ps, both listed in `signoff/pending`. The records are in [Run records](runs/README.rst).

| target (specification) | tile 1.0 | tile 1.1 (ECO) | top 1.0 | top 1.1 (ECO tile) | tile D = 4 | top D = 4 |
|---|---|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 26 checks | SIGNOFF FAIL, 28 passed, slack failed (listed) |
| clock 676 ps at SS, setup | +12.3 ps | +11.3 ps | +13.3 ps | +13.1 ps | +6.4 ps | -4.0 ps (3 link inputs of `u_tile0`) |
| hold at SS, TT and FF | +9.6 ps | +9.6 ps | +8.1 ps | +8.1 ps | +9.7 ps | +3.1 ps |
| slew, capacitance and fanout in func and shift | met | met | met | met | met | met |
| router DRC, shorts and opens | 0 | 0 | 0 | 0 (layout of 1.0) | 0 | 0 |
| uniform throughput, 11 flits a cycle | 12.88 at D = 3 | 12.32 | same bench | same bench | 13.84 at D = 4 | 13.84 at D = 4 (goal met) |
| no-load latency, 10 cycles at most | 9 cycles | 9 cycles | same bench | same bench | 9 cycles | same bench |
| outline (goal) | 14,113 um2 (at most 14,114) | 14,113 um2 | 176,638 um2 (at most 176,700) | 176,638 um2 | 17,935 um2 (no goal yet) | 214,562 um2 (no goal yet) |
| static IR drop, 3% of 0.7 V at 1.25 times the workload (2.4% at it) | 0.50% | 0.48% | 1.02%; 1.44% summed at a tile | 1.03%; 1.41% summed at a tile | 0.48% | 1.07%; 1.34% summed at a tile |
| power at the workload, TT | 16.9 mW | 17.1 mW | 155.2 mW | 156.6 mW | 18.8 mW | 172.4 mW |
| coverage, 90% of lines and branches | 100%, 98.96% | 100%, 99.00% | 100%, 99.29% | 100%, 99.31% | 100%, 99.00% | 100%, 99.31% |
| mutants caught, 85% (control 70%) | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| ECO size (goals): cells added, removed, nets routed again | | 109, 44, 252 (at most 250, 100, 1,000) | | layout unchanged (`make eco-top-unchanged`) | | |
| flat timing across both levels (`make flat-timing`) | | | func SS setup +7.4 ps, FF hold +8.3 ps | func SS setup +4.4 ps, FF hold +8.3 ps, shift met | | func SS setup -20.1 ps over 483 endpoints (listed), FF hold +9.8 ps, shift met |
| equivalence of the routed netlists to the RTL (`make equiv`) | proved | proved (patched RTL) | proved | proved (patched RTL) | proved (D = 4 RTL) | proved (D = 4 RTL) |
| scan shift through every chain (`make scan`) | 8 chains | 8 chains | 17 chains | 17 chains | 8 chains | 17 chains |
| floorplan and scan targets (`make checks`) | pass | pass | pass | pass | pass | pass |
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
- Derivative at D = 4 (section Derivative at D = 4): both levels laid out by the 1.x scripts from release 1.1's
  function with `BUFFER_DEPTH` = 4, the outline fixed (tile 133.92 um square, 17,935 um2, 63.9% of its core;
  top 603.396 by 355.590 um, 214,562 um2, channels 11.736 um), and a first whole sign-off of each level in one
  `make signoff-d4` from a fresh clone (table above). The plan's derivative section had a design review of its
  own, whose ten findings are in [Design review](doc/design_review.rst), table Review of the derivative at D = 4.
- Releases 1.0 and 1.1 still build unchanged: in a fresh clone of commit 7345a52 the 1.0 rebuild passed `make
  release-1.0-check`, and the 1.1 ECO rebuilt on it gave the release 1.1 build's tile DEF, GDS, netlist, LEF,
  Liberty and SPEF and top DEF, netlist, GDS and SPEF byte for byte ([Derivative at D = 4](runs/d4.rst),
  section Releases 1.0 and 1.1).

Open:

- The derivative is not released. Its outline goals join its locked limits first, and its closure follows in
  a later release. Its first whole sign-off leaves three misses, each in `signoff/pending` with its
  figure ([Derivative at D = 4](runs/d4.rst)): the top's setup at func SS, -4.0 ps on three link inputs of
  `u_tile0` (the flow read +0.22 ps); flat timing at func SS, -20.1 ps over 483 endpoints on the corner tiles'
  link inputs, which the flat analysis counts from the mean of all registers; and the tile's own final report at
  SS, -0.79 ps on one tile output, which the tile's sign-off reads at +6.4 ps. The tile's utilization leaves
  25 um2 below 64%, so a closure that adds cells takes the next side of 136.08 um.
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
- Surviving mutants: tile 14, and top 17 and 94 (17 is 1.0's mutant 16 under a new number; the same three at
  D = 4), argued in the 1.0 records and partly proved (`make mutant-proofs`, not run again for 1.1 or D = 4);
  the proof of 16 and 94 covers the output unit's part only. Sign-off set tile mutant 12 of 1.1 (a clock gate's test pin) aside by its own rule,
  without a proof.
- The hand-off SDC reference pins are chosen at SS only, and the three SPEF corners are equal (one set of
  extraction rules).
- Not run for release 1.1 and the derivative: `.ci/run` itself (its package install) and `make
  mutant-proofs`. `make ci THREADS=8` with an empty `HOME` ran here in a fresh clone of commit f511dd4 and passed
  all 28 steps in 26 minutes, the derivative's lane included (06:08 to 06:34 on 2026-12-25).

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
| `make handoff-d4` | the derivative's views and manifest in `build/d4/handoff`, from its layouts and sign-off runs |
| `make ci` | what CI runs (`.ci/run` installs what it needs and calls it) |

CI runs sign-off's lock, design and bench checks of every configuration (coverage and mutants at the 1.x top),
the 1.x flow through detailed routing, GDS and the 1.1 ECO, the early checks, the flow gate, equivalence, the
floorplan and scan targets and scan shift of the 1.x layouts. For the derivative it runs, in a lane of its own,
the lock, design and bench checks of `router_tile_d4` and `router_d4`, `make identity-cycle` and its self-test,
and the early check of its placed tile. It leaves to `make signoff-d4` the derivative's routed layouts, their
whole sign-off at both levels, the early check of its top, flat timing, IR sums and maps, scan shift,
equivalence, the four-state run and the floorplan and scan targets.

The project needs the sign-off command `signoff`, which judges each level against the specification's locked
limits in `signoff/*.limits.toml`. Only its SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence checking run in the tools named in [Tools](tools/README.rst), which also
lists their versions and which tool runs each step.
