Static IR drop at the tile instances
====================================

Each row adds the top's worst drop at the tile instance to the tile's own worst drop, both at the workload's power. The limit is 2.4% of the 0.7 V nominal (16.8 mV) on each rail.

========  ====  ========  =========  ========  =======  ======
Instance  Rail  Top (mV)  Tile (mV)  Sum (mV)  Sum (%)  Result
========  ====  ========  =========  ========  =======  ======
u_tile0   VDD   4.70      2.83       7.53      1.08     pass
u_tile1   VDD   6.87      2.83       9.70      1.39     pass
u_tile2   VDD   6.85      2.83       9.68      1.38     pass
u_tile3   VDD   4.73      2.83       7.56      1.08     pass
u_tile4   VDD   4.67      2.83       7.50      1.07     pass
u_tile5   VDD   6.05      2.83       8.87      1.27     pass
u_tile6   VDD   6.02      2.83       8.85      1.26     pass
u_tile7   VDD   4.70      2.83       7.52      1.07     pass
u_tile0   VSS   5.47      3.35       8.82      1.26     pass
u_tile1   VSS   6.55      3.35       9.90      1.41     pass
u_tile2   VSS   5.11      3.35       8.46      1.21     pass
u_tile3   VSS   5.90      3.35       9.25      1.32     pass
u_tile4   VSS   4.41      3.35       7.75      1.11     pass
u_tile5   VSS   6.35      3.35       9.70      1.39     pass
u_tile6   VSS   5.06      3.35       8.40      1.20     pass
u_tile7   VSS   4.98      3.35       8.33      1.19     pass
========  ====  ========  =========  ========  =======  ======

Inputs:

- build/signoff/router_eco/ir/VDD.voltage.csv (2026-12-24 21:36:57)
- build/signoff/router_tile_eco/ir/VDD.voltage.csv (2026-12-24 20:39:34)
- build/signoff/router_eco/ir/VSS.voltage.csv (2026-12-24 21:49:23)
- build/signoff/router_tile_eco/ir/VSS.voltage.csv (2026-12-24 20:40:09)
