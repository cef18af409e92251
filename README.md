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

Figures (as of commit 2efd816) come from the tile layout of commit ad3ff76 (unchanged since: its DEF and netlist are byte-identical in
the current build), the top layout that the flow of commit 9fac6b3 builds, and the runs named; runs/ holds the
records. The top's whole sign-off run 3 read the layout that the flow of commit 19ffdac built; the current flow differs from it only in the ECO, which now reads the port budgets on the extracted wires (runs/router/signoff.rst).

| target (specification) | tile `router_tile` | top `router` |
|---|---|---|
| clock 676 ps at SS, setup | +9.7 ps (sign-off runs 5 and 6) | -18.0 ps at SS on link inputs, 448 endpoints, 2.24 ns (sign-off run 4, partial; the flow's final report reads -17.2 ps); sign-off run 3 on the previous ECO: -26.8 ps |
| hold at SS and FF | +9.3 ps (sign-off runs 5 and 6) | +7.4 ps (flow's final report); +9.7 ps (sign-off run 3) |
| router DRC and shorts | 0 (sign-off drc, lvs, routing pass) | 0 detailed-route violations after the route and every ECO round; sign-off run 3: routing, drc (0 judged markers) and the LVS trace pass |
| uniform throughput, 11 flits a cycle at D = 4 | 13.84 at D = 4, 12.88 at D = 3 as built, 9.04 at D = 2 (`make throughput`, bench run in sign-off) | same bench |
| no-load latency, 10 cycles at most | 9 cycles | same bench |
| cells, about 38,000 a tile and 25,000 at the top | 34,079 at synthesis (D = 3) | 14,249 at synthesis, 33,276 placed with the repeaters (`make checks`) |
| tile square at 64% utilization | 118.8 um square, 63.3% of the core | die 542.9 by 325.4 um |
| channels 12 um at most | | 11.74 um (`make checks`) |
| SLVT share 35% at most | 20.1% (`make checks`) | 0.0% |
| IR drop, 2.4% of 0.7 V summed at each tile | 0.49% on each rail (0.8% share) | 0.92% at the top's worst point (sign-off run 3); summed at each tile instance 0.52% at most on either rail (`make ir-sum`, runs/router/ir) |
| power at the workload | 16.9 mW a tile at TT | 21.1 mW of the top's own cells at TT (sign-off run 3; the tiles count as blocks) |
| coverage, 90% of lines and branches | 100% lines, 98.96% branches | |
| mutants (sign-off draws) | 28 of 30, control 20 of 20 | 27 of 30, control 19 of 20 |
| equivalence of the routed netlist to the RTL | proved (`make equiv`) | proved, tiles at their pins |
| scan shift through every chain | 8 chains pass (`make scan`) | 17 chains pass |
| flat timing across both levels (`make flat-timing`) | | func SS setup -18.8 ps at 576 endpoints, FF +120.0 ps; shift met; hold +22.1 (SS) and +9.5 ps (FF) |
| sign-off | SIGNOFF PASS (runs 5 and 6) | SIGNOFF FAIL (run 3): 18 passed; setup open; every other failure was a stale pending row (removed since) or levels, for the tile's GDS streamed again, which tile run 6 has judged |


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
  (SIGNOFF PASS, runs 5 and 6, runs/router_tile/signoff.rst).
- The top's routing: each row bus register stands beside its source's channel mouth, each row bus bit runs
  as a planned trunk of BUFx12f repeaters, and the detailed route and every ECO round end with 0 violations
  (runs/router/back_end.rst). The top's LVS trace, grid, power, parasitics, electrical and SDC checks pass in
  sign-off run 3, which the flow's earlier fixes (scan buffer supplies, port buffers, fill, bracket-free
  names, scan port budgets) called for.
- The routed netlists of both levels are proved equal to the RTL, every chain of both levels shifts, and the
  floorplan targets hold (`make gate checks scan equiv`).
- Stages are redone by the content of their committed inputs (content stamps in `build/stamps`), not by dates.

Open (signoff/pending lists each sign-off miss with its figure):

- Setup at the top: -18.0 ps at SS in func on the link inputs into the tiles, 448 endpoints, 2.24 ns in all (sign-off run 4 on the current layout; the flow's final report reads -17.2 ps); sign-off run 3 read -26.8 ps on the previous ECO, whose port budgets counted from estimated wires. The tiles' clock pins arrive about 55 ps before the top's mean clock arrival on the extracted tree, while the link outputs keep +17.8 ps.
- Flat timing across both levels (`make flat-timing`, current layout) reads func SS setup -18.8 ps over 576
  endpoints, link inputs among the worst (-29.0 ps over 1,248 on the layout of run 3). The next fix is to
  balance the top's tree against the tiles on the extracted wires, in the ECO, delaying each tile's clock by
  about 17 ps, where link inputs (-17.2 ps) and outputs (+17.8 ps) would both meet.
- The top's whole sign-off has not read the current layout; a partial run (`--only` slack, levels,
  electrical, parasitics, sdc) on it passed electrical, parasitics, sdc and levels, and left setup open at -18.0 ps (runs/router/signoff.rst, run 4).
- A weakness of the session's method: three scratch builds of the top shared the tile's build folder and
  rebuilt the tile in it at once; the tile came out byte-identical except for the GDS time stamps.
- CI: a local run of `make ci` (THREADS=4) on commit 8aa0441 in a fresh clone passed all 14 steps, the flow of both levels from an empty build included; `.ci/run` itself was not run here.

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
each step. Misses that are known stand in `signoff/pending`, a row each with its figure.
