Top scan, clock tree and routing
================================

These runs took the top from its placement through scan stitching, the clock tree, global and detailed
routing (``make top``) on the routed tile's views (SS for setup, FF for hold). Timing is at SS for setup with
``scan_en`` at 0 and at SS and FF for hold with ``scan_en`` free, as the flow repairs it. Each run started from
synthesis, because the tile's views changed in between.

Spine registers
---------------

The first placement of the day put every row bus spine register beside its source pin. A row bus reaches
the tiles of its whole row, so the register's wire then ran up to 510 um, and the placed worst slack was
-104 ps into the ``row_in`` pins. The plan's budget of 450 ps assumes about 400 um at most. The placer holds
the registers in regions in the middle of the spine during global placement and releases them before
legalization, since a region keeps every other cell out, the registers' own repeaters too.

The first regions put the west buses' registers over the middle channel. The inverters behind the scan
flops' QN outputs carry generic names, so they are pulled into the regions with their registers.

Scan outputs
------------

The chains first ended wherever their spine share ended, up to 530 um from the scan output on the west
edge, and the port met the flop directly (-192 ps in ``func`` at the scan stage, since the ports keep the
full period). Each chain now ends at the die edge nearer its share, the scan ports of tile columns 2 and 3
move to the east edge, and a buffer stands between each chain's last flop and its port.

Runs
----

=============================  ==========  ==========  ==============  =========  ========================
run                            placed WNS  GR WNS      GR overflow     DR viol.   limit
                               (ps)        (ps)
=============================  ==========  ==========  ==============  =========  ========================
registers beside sources       -61.8       -101.2      11,054 tracks   not run    row bus wires to 510 um
registers over the middle      +15.4       -106.3      4 gcell edges   stopped    1,637 mirrored tile pins
                                                                                  off the M3 tracks
same, tile pins on M5 alone    -3.7        -126.7      14 pin edges    3,206      2,635 at the middle
                                                       at the mouths              channel mouths
registers beside the mouths    -14.5       -59.6       1 gcell edge    448        372 at the middle
                                                                                  channel mouths
same, scan_en nets renamed,    +10.5       -88.1       30 gcell edges  16,101     15,000 at the two outer
tile of commit ad3ff76                                                            channel mouths
=============================  ==========  ==========  ==============  =========  ========================

The global route's setup repair reaches about -40 ps on its own estimates, and the incremental route that
follows gives -85 ps: its routes of the new repeaters are longer than repair assumed. The router reports
for the worst paths 1,400 to 2,200 ps a mm of wire on the row buses, against 360 ps a mm with the best
repeaters, because the repeater chains grow to 8 to 16 cells of BUFx2 and BUFx3.

Mirrored tiles
--------------

The tile's M3 and M5 tracks sit 9 nm and 12 nm from its edge, a difference of 3 nm modulo the 12 nm that
the two pitches share. A tile mirrored about the y axis can then bring the pins of only one of the two
layers onto the top's tracks, and the detailed router stopped on 1,637 pins of the four mirrored tiles with
no access point (DRT-0073). The tile's north and south pins are now on M5 alone, and every tile pin lies on
the top's tracks (floorplan log: 0 pins off the vertical tracks in each column).

Detailed routing
----------------

The detailed router stops when its count falls too slowly (DRT-9910, DRT-9984). With the registers over the
middle channel it left 3,206 violations, 2,635 of them in the middle channel's two mouths (x 250 to 300 um,
y 125 to 200 um), where the channel's row bus wires meet the tiles' spine-edge pins and the spine's
horizontal buses. With the registers moved beside the mouths it left 448, of which 372 lie within the
middle channel at the tile corners (x 264 to 277 um, y 130 to 135 um and 190 to 200 um), mostly shorts and
end-of-line spacing on M5, M3 and M7. The extraction refuses a layout with shorts (RCX-0577), so neither
run reached the ECO.

The last run (commit 56f24d9 flow, tile layout of commit ad3ff76) placed the top differently once the tile's
views changed (the tile number's hold buffers) and the scan_en tree's nets were renamed. Its global route
overflowed on 30 gcell edges, and its detailed route stopped after 4 rounds with 16,101 violations
(DRT-9910, DRT-9976), now at the outer channels' mouths: 3,739 and 3,616 around x 150 um, 2,617 and 2,590
around x 350 um, and 994 at the middle. The router then rests until the layout or its settings change. The
mouths are where every row bus wire turns between a channel and the spine, and the global router's model
of them (a few gcell edges over) foretells far less than the detailed router meets. This routed top is the
one that the top's sign-off run read.

Next steps
----------

- Give the mouths room that the global router sees: a global routing adjustment on M2 to M5 over the
  channel mouths only (a routing blockage of partial capacity), or wider mouths by moving the row bus pins
  of the tiles a few um away from the spine corner, so that the turns spread over more of the channel.
- Repeat the detailed route with the remaining violations' nets cleared only after the count is under a
  hundred; clearing 329 nets at 448 violations gave 895.
- Build the row bus repeater chains with fewer, larger buffers on M6 and M7 at the global route stage, so
  that the spine paths reach the 360 ps a mm that the router reports as possible.
