# Ironbridge-RTR group router

Ironbridge-RTR is the 16-port group router of a Dragonfly fabric chiplet. It switches 72-bit flits between four
terminal, seven local and five global links, with four virtual channels a link, credit flow control, minimal,
Valiant and progressive adaptive routing from ring-written tables, and a register ring on its own 125 MHz clock.
The switch is a tiled crossbar: eight hardened `router_tile` blocks in two rows of four under the top `router`,
which holds the spine registers, congestion sensing, the ring stop, the counters and the reset synchronizers.
It is built in the ASAP7 PDK for a 676 ps clock at the slow corner.

![Routed top and tile](doc/images/router.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface with every
port and register, the integration notes for chip integration, the review table and the protocol models.

## Targets and results

Every figure below comes from one `make signoff THREADS=8` run from a fresh clone of commit 021d1ae with an
empty build folder (84 minutes, 07:56 to 09:21 on 2026-12-24): tile sign-off run 10 and top sign-off run 8, and the own
checks that ran beside them. The records are in [runs/](runs/README.rst).

| target (specification) | tile `router_tile` | top `router` |
|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks |
| clock 676 ps at SS, setup | +12.3 ps | +13.3 ps (link input `local0_link_up` into tile 4) |
| hold at SS, TT and FF | +9.6 ps (FF) | +8.1 ps (FF, the register ring's feed-through) |
| slew, capacitance and fanout in func and shift | met, worst slew 0.238 ns of 0.32 | met, worst slew 0.301 ns of 0.32 |
| router DRC, shorts and opens | 0 | 0 |
| uniform throughput, 11 flits a cycle | 12.88 at D = 3 as built (13.84 at D = 4, `make throughput`) | same bench |
| no-load latency, 10 cycles at most | 9 cycles | same bench |
| outline (goal) | 118.8 um square, 14,113 um2 (at most 14,114) | 542.9 by 325.4 um, 176,638 um2 (at most 176,700) |
| tile utilization 64% | 63.2% of the core (`make checks`) | |
| channels 12 um at most | | 11.74 um (`make checks`) |
| SLVT share 35% at most | 20.0% (`make checks`) | 0.0% |
| static IR drop, 3% of 0.7 V at 1.25 times the peak workload (2.4% at the workload), summed at each tile instance | 0.50% (share 0.8%) | 1.02% at the top's worst point with the tiles' currents (share 1.6%); summed at each tile instance 1.44% at most (VDD at `u_tile1`) (`make ir-sum`) |
| power at the workload, TT | 16.9 mW | 155.2 mW with the eight tiles |
| coverage, 90% of lines and branches | 100% lines, 98.96% branches | 100% lines, 99.29% branches |
| mutants caught, 85% (control 70%) | 28 of 30, control 20 of 20 | 27 of 30, control 19 of 20; 28 of 30 with the table sweep added to the testbench after that run (function-only run of commit 20d9e88, runs/router/signoff.rst) |
| flat timing across both levels (`make flat-timing`) | | pass in all four runs: func SS setup +7.4 ps, hold +25.1 ps; func FF hold +8.3 ps; shift met |
| equivalence of the routed netlists to the RTL (`make equiv`) | proved | proved, tiles at their pins |
| scan shift through every chain (`make scan`) | 8 chains | 17 chains |
| four-state run from reset (`make xcheck`) | | pass |

## Closed and open

RTL freeze is at commit 3bdaf35: later RTL changes need a reason from a report, a review or a failing test, and
none has been made.

Closed:

- Both levels are signed off by the sign-off command from one `make signoff` run from a fresh clone, and the
  project's own checks pass on the same layouts (table above). Nothing is pending (`signoff/pending` has no
  rows).
- The tile's link inputs take a minimum input delay of 15 ps in both modes, since the top reaches each link pin
  through a port buffer and a margin wire (about 17 ps at FF on the shortest). The tile no longer pads them with
  hold buffers, flat timing passes, and the top's ECO delays no tile clock (runs/router/back_end.rst).
- Hand-off: `make handoff` writes and reads back every view of both levels with the IR maps and a manifest
  (runs/router/handoff.rst).

Open:

- Two surviving mutants change the seed of an input unit's random generator (top mutant 21, tile mutant 12).
  The interface asks only for a legal draw of the intermediate group, and the plan does not give the
  generator's taps, each port's seed or the cycle in which a head reads it, so no test written from the
  specification can catch them. They stay open until the specification fixes the sequence
  (runs/router/signoff.rst, section Surviving mutants).
- The proof of the top's mutants 16 and 94 is model-checked for the output unit's part only. That a global
  port's column flits carry only VC 0 and 1 rests on reading the routing logic and on the testbench's check of
  every delivered flit's VC.
- The timing views of the top in the hand-off leave out path exceptions given with `-through` or `-to` (a
  warning of the view writer), so they may be tight on the reset and crossing paths.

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
| `make bench` | the twelve testbench runs on the RTL |
| `make tile-final tile-gds` | the tile from synthesis to its routed views, netlist, SPEF and GDS |
| `make top` | the top from synthesis to GDS, on the tile's views and GDS |
| `make signoff` | both levels to GDS, each signed off whole, and the own checks (`RELEASE=1`: the release bars) |
| `make handoff` | the views for chip integration in `build/handoff`, each read back, with IR maps and a manifest |
| `make ci` | what CI runs (`.ci/run` installs what it needs and calls it) |

The project needs the sign-off command `signoff`, which judges each level against the specification's locked
limits in `signoff/*.limits.toml`. Only its SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence checking run in the tools named in [tools/README.rst](tools/README.rst), which also
lists their versions and which tool runs each step.
