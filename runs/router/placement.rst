Top placement and first global route
====================================

This run placed the top's own cells between the eight tiles and routed them globally (``make top``),
against the tile's slow-corner view at SS, 0.63 V and 100 C, with ideal clocks. It showed where the
top's paths stand against the tile's views and how full the channel mouths are.

Synthesis
---------

The top synthesizes to 14,127 cells, 5,430 of them registers, with every register of the RTL kept and
the tile as a black box timed by its view. Synthesis at its higher effort gave 358 cells fewer than the
default and a far smaller total slack after placement (table below). Placement and repair add about
16,400 cells, nearly all buffers, for the long row bus, column and link nets, so that 30,481 cells
stand placed (taps aside), 28,564 of them in the spine band.

Placed timing
-------------

The worst slack after placement is -91.4 ps and the total -773 ps, over 22 endpoints. The 12 worst
run from a global link port into a corner tile.

=============================================  =======  ===============================================
path class                                     worst    what sets it
=============================================  =======  ===============================================
global port into ``link1_out_credit_vc``       -91.4    the tile's view asks 277 ps of setup, and the
                                                        pin lies 80 to 140 um from the die edge
global port into ``link1_link_up``             -30.6    as above
row bus spine register to ``row_in*``          -22.7    the tile's view asks up to 305 ps of setup, and
                                                        the bus runs up to 300 um from its register
``discard_amount`` in the register file        -14.3    32 discard pulses summed in one cycle
=============================================  =======  ===============================================

The tile constraints give its link inputs 400 ps and its row bus inputs 450 ps of the period, which
leaves 256 ps and 206 ps inside the tile. The view's setup times at these pins are above that. With the
tile inside its own budgets the row bus paths meet. The link paths would still miss, because the port
budget (340 ps) and the tile's (400 ps) leave about 40 ps for the top's wire once the 5% derate is
paid, and the corner tiles' ``link1`` pins lie 80 to 140 um from the east and west edges, which takes
about 120 ps with three buffers. Either the tile's link inputs get a tighter internal budget (the
credit inputs pass the credit counters before any register), or the budget split changes.

==============================================  =========  ========  ==========
placement                                       WNS (ps)   TNS (ps)  endpoints
==============================================  =========  ========  ==========
stand-in tile view from the pin budgets         -26.5      -5,593    498
tile's placed view, default repair              -86.2      -1,425    not kept
tiles on the tracks, repair pricing period      -80.6      -2,557    156
over area
as above, synthesis at higher effort            -91.4      -773      22
==============================================  =========  ========  ==========

Global route
------------

The global route ends with 52 tracks of overflow on 52 gcell edges, out of 2.39 million tracks used
(14% of the capacity). No channel mouth runs short of tracks. The few overflowing gcells in the mouths
lie just inside the tile edges, where the gcell has no capacity left and a row bus pin is reached.

.. code-block:: text

   groute: channel mouth south 155.2 um: 0 tracks over on 0 gcell edges short of tracks, 4 on 4 pin edges
   groute: channel mouth south 299.9 um: 0 tracks over on 0 gcell edges short of tracks, 0 on 0 pin edges
   groute: channel mouth south 444.6 um: 0 tracks over on 0 gcell edges short of tracks, 0 on 0 pin edges
   groute: channel mouth north 155.2 um: 0 tracks over on 0 gcell edges short of tracks, 1 on 1 pin edges
   groute: channel mouth north 299.9 um: 0 tracks over on 0 gcell edges short of tracks, 2 on 2 pin edges
   groute: channel mouth north 444.6 um: 0 tracks over on 0 gcell edges short of tracks, 0 on 0 pin edges

The mouths are close to full all the same. With the default synthesis the same count found 34 tracks
short at the two northern mouths beside the die's middle, and taking 30% of M3 away in a trial put
every mouth 900 to 1,400 tracks over. Soft placement blockages over the spine below each channel made
the mouths worse (64 tracks short) and were dropped. Before the tiles were put on the tracks, 39 to 433
tracks of overflow were found, almost all in gcells on the tile edges.

Timing on the global routes reads -261 ps, three times the placed figure, on the row bus nets, whose
routes run longer than the placement estimate and keep the weak buffers that the repair left on them.
Repairing again on the global routes made it worse in a trial (-259 ps against -216 ps, with 1,034
congested edges), so that step waits for the tile views.

Failed or not checked
---------------------

- The placed slack misses the 34 ps allowed at this stage, for the reasons above.
- Hold is not repaired before the clock tree (-12 ps at the ring ports, from their minimum delay of 0).
- No detailed route, so pin access to the mirrored tiles' off-track pins is open.
- The tile's typical view was missing, so the early sign-off check ran with the slow view in its
  place, and its derate item read the tile as typical-only.
