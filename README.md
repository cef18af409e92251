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

Figures (as of commit 7cb5865) come from the tile layout of commit ad3ff76 (unchanged since: its DEF and netlist
are byte-identical in the current build, and tile sign-off run 7 judged it again on a new build machine), the
top layout that the flow of commit 7cb5865 builds, and the runs named; runs/ holds the records. The top's whole
sign-off run 5 read that layout (runs/router/signoff.rst).

| target (specification) | tile `router_tile` | top `router` |
|---|---|---|
| clock 676 ps at SS, setup | +9.7 ps (sign-off runs 5 to 7) | +0.28 ps on the link inputs into tile 7 (sign-off run 5; the flow's final report reads +4.22 ps) |
| hold at SS and FF | +9.3 ps (sign-off runs 5 to 7) | +2.6 ps at FF into tile 0 (sign-off run 5; the flow's final report reads +5.14 ps) |
| router DRC and shorts | 0 (sign-off drc, lvs, routing pass) | 0 detailed-route violations after the route and every ECO round; sign-off run 5: routing, drc and lvs pass |
| uniform throughput, 11 flits a cycle at D = 4 | 13.84 at D = 4, 12.88 at D = 3 as built, 9.04 at D = 2 (`make throughput`, bench run in sign-off) | same bench |
| no-load latency, 10 cycles at most | 9 cycles | same bench |
| cells, about 38,000 a tile and 25,000 at the top | 34,079 at synthesis (D = 3) | 14,249 at synthesis, 32,319 placed with the repeaters (`make checks`) |
| tile square at 64% utilization | 118.8 um square, 63.3% of the core | die 542.9 by 325.4 um |
| channels 12 um at most | | 11.74 um (`make checks`) |
| SLVT share 35% at most | 20.1% (`make checks`) | 0.0% |
| IR drop, 2.4% of 0.7 V summed at each tile | 0.49% on each rail (0.8% share) | 1.27% at the top's worst point with the tiles' currents (sign-off run 5, 1.6% share); summed at each tile instance 1.46% at most (`make ir-sum`, runs/router/ir) |
| power at the workload | 16.9 mW a tile at TT | 155.6 mW in all at TT, each tile copy at its run's power (sign-off run 5) |
| coverage, 90% of lines and branches | 100% lines, 98.96% branches | 100% lines, 99.29% branches |
| mutants (sign-off draws) | 28 of 30, control 20 of 20 | 27 of 30, control 19 of 20 |
| equivalence of the routed netlist to the RTL | proved (`make equiv`) | proved, tiles at their pins |
| scan shift through every chain | 8 chains pass (`make scan`) | 17 chains pass |
| flat timing across both levels (`make flat-timing`) | | func SS setup -3.3 ps at 13 endpoints (open); func FF +135.8 ps; shift met; hold +22.1 (SS) and +8.9 ps (FF) |
| sign-off | SIGNOFF PASS (runs 5 to 7) | SIGNOFF PASS (run 5): 29 passed |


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
  (SIGNOFF PASS, runs 5 to 7, runs/router_tile/signoff.rst).
- The top through routing, ECO and GDS, signed off by `signoff` (SIGNOFF PASS, run 5, runs/router/signoff.rst).
  Its routing closed with registers beside their sources' channel mouths and planned trunks of BUFx12f
  repeaters; its link inputs closed with clock wires estimated by the extraction rules at the clock tree, M2
  withheld in the north and south margins, and the ECO's clock delay on each tile whose link inputs missed
  (tiles 0, 3 and 5), followed by the tool's routed repair (runs/router/back_end.rst).
- The routed netlists of both levels are proved equal to the RTL, every chain of both levels shifts, the
  floorplan targets hold, and the IR drop summed at each tile instance is at most 1.46% (`make gate checks
  scan equiv ir-sum`).
- Stages are redone by the content of their committed inputs (content stamps in `build/stamps`), not by dates.
- CI's steps: `make ci THREADS=8` in a fresh clone of commit 044e78a passed all 14 steps in 25 minutes, the
  flow of both levels from an empty build included; its top DEF is byte-identical to the signed-off one.

Open (signoff/pending lists each miss with its figure):

- Flat timing across both levels (`make flat-timing`, layout of sign-off run 5) misses func SS setup by
  3.3 ps over 13 endpoints (26.0 ps in all): the `global4` link inputs into tile 7 and one `local3` input into
  tile 5. Flat timing sees the tile's input buffer and three hold buffers on each of these pins and reads them
  3.6 ps slower than sign-off does through the tile's view. A next fix is in the tile: its link inputs keep a
  minimum input delay of 0, so the tile pads them with about 96 ps of hold buffers, part of which the top's own
  input path covers: its port buffer and wire take about 17 ps at FF on the shortest link input
  (`global0_in_flit[70]` into tile 0, read on the final layout in a scratch timing session). A minimum
  input delay of 15 ps on the tile's link inputs was tried: the flow then reached +8.25 ps setup and +7.00 ps
  hold at the top and flat timing +9.4 ps (func SS), but tile sign-off run 8 failed sdc (the tile
  configuration's link budget keeps a minimum of 0) and electrical (11 inputs of the `scan_en` tree at 323.4 ps
  against 320 ps, which the tile's ECO does not repair since it repairs slew with `scan_en` held at 0), so
  it was reverted; the next fix changes both and signs both levels off again
  (runs/router/back_end.rst, run N).
- The sign-off margins of the top are thin: setup +0.28 ps and hold +2.6 ps (sign-off run 5).
- The power and IR figures of the top's earlier runs (21.1 mW, 0.92%, sums of 0.52%) left the tiles' currents
  out, since no tile run had judged the tile GDS that they read; run 5 counts them.
- `.ci/run` itself (which installs packages and starts from an empty build) was not run here; CI ran it on
  the landing before this one and passed in 1444 s.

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
| `make handoff` | the views for chip integration in `build/handoff`, each read back, with IR maps and a manifest (runs/router/handoff.rst) |
| `make ci` | what CI runs (`.ci/run` installs what it needs and calls it) |

The project needs the sign-off command `signoff`, which judges each level against the specification's locked
limits in `signoff/*.limits.toml`: `signoff run signoff/router_tile.toml` and `signoff run signoff/router.toml`.
Only its SIGNOFF PASS signs a level off. Synthesis, place and route, simulation and equivalence checking run in
the tools named in [tools/README.rst](tools/README.rst), which also lists their versions and which tool runs
each step. Misses that are known stand in `signoff/pending`, a row each with its figure.
