# Ironbridge-RTR group router

Ironbridge-RTR is the 16-port group router of a Dragonfly fabric chiplet. It switches 72-bit flits between four
terminal, seven local and five global links, with four virtual channels a link, credit flow control, minimal,
Valiant and progressive adaptive routing from ring-written tables, and a register ring on its own 125 MHz clock.
The switch is a tiled crossbar: eight hardened `router_tile` blocks in two rows of four under the top `router`,
which holds the spine registers, congestion sensing, the ring stop, the counters and the reset synchronizers.
It is built in the ASAP7 PDK for a 676 ps clock at the slow corner.

![Routed top and tile](doc/images/router.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface with every
port and register, the integration notes, the review table and the protocol models.

## Targets and results

Figures come from the tile layout of commit ad3ff76, the top layout of commit 56f24d9 and the runs named; runs/ holds the records.

| target (specification) | tile `router_tile` | top `router` |
|---|---|---|
| clock 676 ps at SS, setup | +9.7 ps (sign-off run 5) | -88.6 ps, 63 endpoints, 0.81 ns total (sign-off run 2) |
| hold at SS and FF | +9.3 ps (sign-off run 5) | +2.0 ps (sign-off run 2) |
| router DRC and shorts | 0 (sign-off drc, lvs, routing pass) | 16,101 detailed-route violations at the channel mouths (sign-off drc, lvs, routing fail) |
| uniform throughput, 11 flits a cycle at D = 4 | 13.84 at D = 4, 12.88 at D = 3 as built, 9.04 at D = 2 (`make throughput`, bench run in sign-off) | same bench |
| no-load latency, 10 cycles at most | 9 cycles | same bench |
| cells, about 38,000 a tile and 25,000 at the top | 34,079 at synthesis (D = 3) | 14,249 at synthesis |
| tile square at 64% utilization | 118.8 um square, 63.3% of the core | die 542.9 by 325.4 um |
| channels 12 um at most | | 11.74 um (`make checks`) |
| SLVT share 35% at most | 19.3% | 0.0% |
| IR drop, 2.4% of 0.7 V summed at each tile | 0.49% on each rail (0.8% share) | not measured: the top's ir stopped (signoff/pending) |
| power at the workload | 16.9 mW a tile at TT | not measured (power stopped) |
| coverage, 90% of lines and branches | 100% lines, 98.96% branches | |
| mutants (sign-off draws) | 28 of 30, control 20 of 20 | 27 of 30, control 19 of 20 |
| equivalence of the routed netlist to the RTL | proved (`make equiv`) | proved, tiles at their pins |
| scan shift through every chain | 8 chains pass (`make scan`) | 17 chains pass |
| sign-off | SIGNOFF PASS (run 5) | SIGNOFF FAIL (run 2), 18 checks passed; 11 items open in signoff/pending |


## Closed and open

RTL freeze is declared at commit 3bdaf35, the last RTL that both levels were built from. Later RTL changes need a reason from a report, a review or a
failing test. At freeze the tile has 34,079 cells and 8,719 um2 of placed cell area in a 118.8 um square
outline (14,113 um2, 63.3% utilization), and the top has 14,249 cells of its own at synthesis in a die of
542.9 by 325.4 um (176,638 um2) that holds the eight tiles in two rows with 11.74 um channels and a 61.6 um
spine. `BUFFER_DEPTH` is 3: it came nearest the 38,000-cell estimate a tile (34,270 against 43,726 at
D = 4), and the design delivers 12.88 flits a cycle at D = 3 and 13.84 at D = 4, above the 11 that the
specification asks at D = 4.

Closed:

- The specification, interface, review table, protocol models and reference model; the RTL of both levels and
  the twelve-run testbench, which passes in Verilator in under 40 s with mutants and coverage in CI.
- The tile through synthesis, scan, clock tree, routing, ECO, views and GDS, signed off by `signoff`
  (SIGNOFF PASS, runs/router_tile/signoff.rst).
- The top through synthesis, placement with the spine registers in the middle of the spine, scan chains,
  clock tree balanced against the tile's insertion delay, global and detailed routing, and a GDS with the
  tile's layout streamed in. The routed netlists of both levels are proved equal to the RTL, every chain of
  both levels shifts, and the floorplan targets hold (`make checks`).

Open (signoff/pending lists each miss with its figure):

- The top's detailed route stops with violations at the channel mouths, where every row bus wire turns between
  a channel and the spine: 448 in the best run, 16,101 in the run that was signed off, 14,701 with the latest
  flow. The top is not DRC-clean, and its ECO stage is skipped (runs/router/back_end.rst).
- The top misses setup at SS by 88.6 ps on the row bus paths from the spine registers to the tiles, whose
  repeater chains run at 1,400 to 2,200 ps a mm against 360 ps a mm for the best repeaters.
- The top's whole sign-off run (runs/router/signoff.rst) failed 11 checks. Crossings are listed since, and the
  flow now ties the scan buffers to the supplies, buffers the ports, fills the rows and names the scan output
  buffers without brackets, but no top built with these fixes has been signed off. Power and the static IR
  drop of the top, and so the drop summed at each tile instance, are not measured.
- Flat timing across both levels (`make flat-timing`) stopped on 293 partly annotated nets of the routed top
  of commit f6b8b06, whose scan_en tree buffers and nets shared names. The flow is fixed since commit
  56f24d9, and flat timing was not run again. Without those nets' parasitics, func SS setup read -98.5 ps over
  628 endpoints, and hold met at SS and FF in both modes.
- Stages are redone by file dates, not by the content of their inputs.
- CI (`make ci`) was not run whole at these figures; its flow gate fails on the top's routing violations.


## Building

Every result is rebuilt from the committed files by make, in `build/` (a link to a scratch folder is fine):

| command | result |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, in Verilator |
| `make throughput` | workload throughput at D = 4 and D = 2 |
| `make model` | the protocol models and the path-shape check (outside CI) |
| `make tile-final tile-gds` | the tile from synthesis to its routed views, netlist, SPEF and GDS |
| `make top` | the top from synthesis to GDS, with the tile's views and GDS |
| `make gate checks scan equiv` | the flow gate, floorplan and scan targets, chain shifts, equivalence |
| `make flat-timing ir-sum ir-maps` | the project's own timing and IR checks across both levels |
| `make ci` | what CI runs (`.ci/run` installs what it needs and calls it) |

The project needs the sign-off command `signoff`, which judges each level against the specification's locked
limits in `signoff/*.limits.toml`: `signoff run signoff/router_tile.toml` and `signoff run signoff/router.toml`.
Only its SIGNOFF PASS signs a level off. Synthesis, place and route, simulation and equivalence checking run in
the tools named in [tools/README.rst](tools/README.rst), which also lists their versions and which tool runs
each step. Misses that are known stand in `signoff/pending` and `tb/pending`, a row each with its figure.
