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

The first synthesis was made on the first complete tile RTL. Later sweeps were made on the RTL after the
tile registered its configuration inputs (second) and after the subswitch and input unit were retimed for
placement (third, which decided the depth).

=====  ===============  ===============  ===============  ==========  ===================
D      cells, first     cells, second    cells, third     registers   area (um2), third
=====  ===============  ===============  ===============  ==========  ===================
2      25,662           27,674           27,384           11,405      5,206
3      31,811           33,748           34,270           15,709      6,799
4      41,749           42,996           43,726           19,975      8,660
5      47,790           49,571           49,978           24,279      10,228
=====  ===============  ===============  ===============  ==========  ===================

At the first synthesis D = 4 came nearest the 38,000 cells a tile (10% over, against 16% under at
D = 3). On the retimed RTL D = 3 is nearer: 34,270 cells, 10% under, against 43,726 at D = 4, 15% over.
``BUFFER_DEPTH`` is therefore set to 3. Each step of D adds about 4,300 register bits (row, input and
column buffers), about 1,500 um2. The tile stays about 10% under the estimate at D = 3, and no logic was
added or removed to move the count.

The testbench's workload run gave 12.78 flits a cycle at D = 3 and 13.91 at D = 4 (``router_tb
+test=workload`` built with ``-DROUTER_BUFFER_DEPTH``, assertions off, on the RTL of the third sweep),
both above the specification's 11 at D = 4.

The derivative at D = 4 synthesizes release 1.1's RTL to 43,839 cells, 19,981 registers and 8,688 um2, 113
cells over the third sweep (its run record, Derivative at D = 4: first layouts and sign-off).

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
