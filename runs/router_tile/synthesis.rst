Tile synthesis and buffer depth
===============================

The tile is synthesized at the SS corner with LVT as the first library and RVT and SLVT allowed, at a
676 ps clock from the functional constraints. Every register of the RTL is kept, flops are mapped to
DFFHQN cells that have an SDFH scan twin, and the 356 clock gates of the RTL stay as instantiated.
The synthesized netlist holds no scan flops, since the scan twins are swapped in after the floorplan.

The buffer depth was chosen by cell count. ``make tile-depths`` synthesizes the tile with
``-D ROUTER_BUFFER_DEPTH=N`` for N = 2 to 5 into ``build/router_tile/depthN/``, with every other
setting as in ``make tile-synth``.

Cell counts
-----------

The first synthesis was made on the first complete tile RTL. The second sweep was made later, on the RTL
that registers the configuration inputs at the tile boundary, and gives the current figures.

=====  ===============  ===============  ==========  ==================
D      cells, first     cells, current   registers   area (um2), current
=====  ===============  ===============  ==========  ==================
2      25,662           27,674           11,221      5,154
3      31,811           33,748           15,477      6,658
4      41,749           42,996           19,741      8,519
5      47,790           49,571           23,997      10,034
=====  ===============  ===============  ==========  ==================

At the first synthesis D = 4 came nearest the 38,000 cells a tile (10% over, against 16% under at
D = 3). On the current RTL D = 3 is nearer (11% under, against 13% over at D = 4), so the choice now
turns on 744 cells and moves with each change of the RTL. Each step of D adds about 4,250 register bits
(row, input and column buffers), about 1,500 um2.

At D = 4 the current netlist has 19,741 flops (17,948 RVT, 1,424 LVT, 369 SLVT) and 5% SLVT cells in
all, against the specification's 35%. Synthesis chose RVT for most flops because they met their paths
with lower leakage. A trial with RVT flops barred gave a placed WNS 21 ps worse, within the spread
between runs, and was not kept.

Timing seen at synthesis
------------------------

Synthesis estimated the clock missed by 145 ps on the first RTL and by 77 ps on the current one. The
worst paths at the first synthesis ran from a row buffer read pointer through the subswitch's
eligibility and arbitration to the count of another row buffer lane (26 cell stages), and from
``rst_n``, ``cfg_own_group`` and ``cfg_read_index`` straight into deep logic. The configuration inputs
are now registered in the tile, and the placement record gives the paths that remain.

Not checked
-----------

Equivalence of the netlist to the RTL was not run. The stages folder that it needs is written with
every synthesis (``build/router_tile/synth/stages``).
