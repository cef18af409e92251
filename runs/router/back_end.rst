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

Routing closed: spine demand, registers by source and planned repeaters
------------------------------------------------------------------------

These runs (session of 2026-12-23, from 17:46 UTC) started from the flow of commit c771b85 in separate
builds, each judged at placement (the router's own routability check on a copy), at global route, and after
detailed route, and ended with the flow of commits 14ef08e to the ECO stage named below.

Cause of the violations. The 14,701 violations of the last run lay in two bands of the spine, x 350 to 375 um
and x 175 to 200 um, not in the channels: 2,644 and 2,631 in the first band at y 125 to 150 and 175 to 200 um,
mostly M4, M2 and M6. Those are the outer edges of the regions that held the east row buses' registers (46 to
94 um from the middle), where the placer had packed them toward their sources. A count of the nets across each
cut of the spine (their bounding boxes) gave about 2,000 nets in the middle of each half and 3,100 to 3,200 at
x 175 and 360 um, against about 2,250 tracks on M4 and M6: a register away from its source has the wire from
its source pin to the register run beside its own wires, and held in the middle, every bus had that overlap
across the outer channels. The routability check of that placement foretold 63,578 first-pass violations.

=========================================  ==========  ==========  ==========  =============  ==============
run                                        placed WNS  GR WNS      DR viol.    final setup    decided
                                           (ps)        (ps)                    (ps)
=========================================  ==========  ==========  ==========  =============  ==============
r1: registers beside their sources         -44.5       -180.0      0           not reached    kept
r2: r1, global layer adjustments           n/a         -418.0      0           not reached    dropped
    (M2 0.5, M3 0.3, M4 to M7 0.15)                    11,810
                                                       edges over
r3: r1, spine of 74.52 um (die 338.3 um)   +8.8        -140.5      0           -152.7 before  dropped: the
                                                                               ECO            die grows
r4: r1, row bus and credit nets on M4      +11.3       -146.9      295,436     not reached    dropped
    to M7 (tool setting)
A: planned repeaters, no crosstalk         +39.0       -69.0       0           -131.2         kept
   buffering
B: A, trunk wires on M4 to M7 (tool        n/a         -107.9      206,710     not reached    dropped
   setting)
C: A, two thirds of M2 withheld in the     +39.0       -64.9       0           -105.9         kept
   spine at global route
D: C, margin buses past the first mouth,   +30.7       -39.0       0           -16.4          kept
   repeaters staggered
E: D, ECO in three rounds with the         as D        as D        0           -1.76          kept
   repeaters freed
F: E, five rounds                          as D        as D        0           -1.79          judged by
                                                                                              sign-off run 3
G: F, constraints read again on the        as D        as D        0           -17.2          kept, the
   extracted wires in the ECO and final                                                       final layout
=========================================  ==========  ==========  ==========  =============  ==============

- Registers beside their sources (r1). Each row bus register is held, during global placement, in a region
  of 20 um beside the mouth that its source pin faces, on the pin's side of the mouth's blockage, and on its
  row's half of the spine. The routability check then foretold a clean route, and every later run routed with
  0 violations. The taller spine of r3 routed too, but bought nothing that r1 did not, so the die stays at
  542.916 by 325.350 um.
- Repeaters (A). Left to repair, a row bus wire got a load_slew buffer every 25 um (35 to 60 ps each, about
  1,700 ps a mm at SS). Timing-driven placement also leaves buffers and inverter pairs behind the registers.
  The placement script now walks each register's cone to the tile pins, puts all pins back on the register's
  output inverter, removes the cone's other cells (5,612 in run D), and builds each bit as a trunk along its
  row's half of the spine: a BUFx12f tap 22 um on the register's side of each channel or margin group of pins,
  and a BUFx12f every 120 um between, 5,147 in all. They are kept from repair at placement, where the ideal
  clock's slack made repair cut them to BUFx2 to BUFx4, and freed in the ECO.
- Crosstalk buffering. The tool's repair buffered 11,778 nets into or over the tiles against switching
  neighbours (RSZ-9972), 13,570 buffers at the global route, which took the row bus and congestion paths from
  -72 to -182 ps. No limit of the specification asks for it, and it is off (tools/router_pnr.tcl).
- Layers (B, C). Forcing the trunk wires, or all row bus wires, onto M4 to M7 with the tool's net routing
  setting left 206,710 and 295,436 violations, and was dropped. Withholding two thirds of M2 from the global
  route in the spine moved the trunk wires from M2 (92 to 116 um of 120) to M4 and M6, and a 120 um trunk stage
  from about 130 ps to 65 to 75 ps.
- Margin buses (D). The 20 worst paths of run C all came from the four buses whose sources lie at the die's
  west and east margins, 500 um from their farthest sinks. Their registers now stand just past the first
  channel's mouth, 330 um from the farthest sink, and the repeaters of one place are staggered by up to 6 um,
  since 78 of them at one spot were spread by legalization into detours of 40 um.
- ECO (E). The ECO stage repairs on the extracted wires in rounds, until timing is met, a round leaves
  routing violations, or the last round is done, and routes the changed nets again each round: -45.8 ps
  before, -6.2, -2.9 and -1.76 ps after three rounds, with 0 violations after each. What remained were two
  ``global4_out_flit`` outputs from tile 7.
- Port budgets on extracted wires (G). Sign-off run 3 read -26.8 ps on the link inputs into the tiles where
  the flow's final report read -1.8 ps: the reference pin of the port budgets had been chosen when the
  constraints were read, on estimated wires. The ECO's rounds and the final report now read them again after
  each extraction. The ECO then reaches -17.2 ps (1.95 ns in all), on link inputs alone: the tiles' clock
  pins arrive about 345 ps into the tree and their registers about 55 ps before the top's mean clock arrival
  of 610 ps, so a link input has 340 ps outside and about 55 ps less inside than the plan gave it. The link
  outputs keep +17.8 ps, the tile-to-spine paths +27.0 ps and the spine-to-tile paths +14.8 ps. Flat timing
  of this layout reads func SS -18.8 ps over 576 endpoints, all link inputs among the worst.
- Next fix: balance the top's tree against the tiles on the extracted wires, delaying each tile's clock by
  about 17 ps, where the link inputs and outputs would both meet; the spine paths keep their slack.

Link inputs closed: tree estimates, margins, tile clock delays
--------------------------------------------------------------

These runs (session of 2026-12-24, from 00:56 UTC) rebuilt the build folder on a new machine from commit
cd720ff (``make tile-final tile-gds THREADS=8``, then ``make top THREADS=4``), which gave the final setup of
-17.17 ps again, and then changed one stage at a time in a scratch build folder of the top, from the stage
named. Each figure is the flow's own, on extracted wires (ECO and final report); the group slacks come from a
scratch script that reports the worst path into and out of each tile.

=========================================  ==========  ==========  =============  ==============================
run                                        clock WNS   GR WNS      final setup,   decided
                                           (ps)        (ps)        hold (ps)
=========================================  ==========  ==========  =============  ==============================
baseline, flow of cd720ff                  as before   -39.0       -17.17, +7.39  the tiles' registers 55 ps
                                                                                  before the top's mean
H: clock wires estimated by the            +8.84       -50.86      -26.19, +7.51  kept: the tiles now about
   extraction rules (clock stage)                                                 16 ps after the mean
I: H, two thirds of M2 withheld in the     as H        -24.67      -4.23, +9.66   kept
   north and south margins (global route)
J: I, the tool's routed repair after the   as H        as I        -0.22, +9.66   kept, with K
   ECO's rounds
K: I, tile clock delays on tiles 0 to 7    as H        as I        -0.37, +5.04   dropped: a 15 ps estimate;
   wherever setup gained by 15 ps, then J                                         the cell gave 31 ps
L: I, delays only on tiles whose inputs    as H        as I        +3.38, +5.14   kept
   miss 5 ps (0, 3, 5), then J
M: L, routed repair aiming at 8 ps         as H        as I        +4.22, +5.14   kept; signed off in top
                                                                                  sign-off run 5
N: M, the tile's link inputs at a minimum  +9.82       -33.7       +8.25, +7.00   reverted: tile sign-off
   of 15 ps (tile rebuilt, top from                                               run 8 failed sdc and
   synthesis)                                                                     electrical
O: N again, with the tile's slew repair    as N        -35.87      +7.70, +7.35   kept; top sign-off run 7
   with scan_en free (tile sign-off
   run 9)
P: O, routed repair aiming at 12 ps of     as N        as O        +10.62, +8.31  kept; a tile clock delay
   setup and 8 ps of hold                                                         wherever inputs had under
                                                                                  10 ps gave +12.28, +7.93 and
                                                                                  was not taken
=========================================  ==========  ==========  =============  ==============================

- Tree estimates (H). The clock stage set the clock wires' estimate on M5 (set_wire_rc -clock), which
  replaced the kit's extraction rules that the tool settings read for the rest of the stage. The tree then
  balanced the tiles' registers (clock pin plus the view's 211.5 ps) with the top's registers on those
  estimates, and the extracted tree put them 55 ps early. Estimated by the rules, the extracted tiles'
  registers come about 16 ps after the top's mean arrival (473 ps). The link inputs still missed, now by
  -26.2 ps, on tiles 0, 3 and 7 (global1, global3 and global4).
- Margins (I). Those are the global links of each tile's second unit, whose pins lie at the far end of the
  tile's outer edge, 125 um from the port at the west or east die edge. The router laid 85 of the 125 um of
  ``global4_in_flit[41]`` on M2 along the south margin, 48 ps of wire with a slew of 145 ps at the tile pin.
  M2 is now withheld in both margins as in the spine, and the ECO ended at -4.23 ps (12 ps in all).
- Routed repair (J). The tool's routed repair on the ECO's result took setup to -0.22 ps: inputs into tile 0
  were the last.
- Tile clock delays (K, L). What remains is a tile's inputs against its outputs: tile 0 had -3.4 ps in and
  +37.9 ps out, tile 3 -4.2 and +29.1. The ECO now puts a BUFx4 on the clock pin of each tile whose inputs
  miss the 5 ps margin where the tile's worst setup slack rises by it; the buffer delayed the pin by about
  31 ps at SS. Hold into the delayed tiles fell to about 5 ps and was repaired there. After the delays on
  tiles 0, 3 and 5 and the routed repair (aiming at 8 ps of setup), the final report reads +4.22 ps setup
  and +5.14 ps hold, with 0 router violations after every ECO round.

- Tile link inputs (N). Flat timing of run M's layout missed func SS setup by 3.3 ps on the ``global4``
  inputs into tile 7: the tile had padded each link input with up to three hold buffers (about 96 ps at
  SS), since its constraints gave those inputs a minimum delay of 0. The top reaches a link pin through a
  port buffer and a margin wire, about 17 ps at FF on the shortest (``global0_in_flit[70]`` into tile 0), so
  the tile's link inputs now have a minimum of 15 ps. The tile's final report reads +9.13 ps setup and
  +14.59 ps (SS) and +9.85 ps (FF) hold; the top's ECO then finds every tile's inputs at +5.6 ps or more,
  delays no tile clock, and ends at +8.25 ps setup and +7.00 ps hold. A scratch build of this change in a
  fresh clone gave byte-identical tile GDS and top DEF, and its flat timing read func SS setup +9.4 ps and
  hold +26.2 ps, func FF setup +139.2 ps and hold +7.0 ps. The tile's sign-off run 8 on it failed two checks
  (Tile sign-off runs, run 8): sdc, since the tile's configuration gives its link inputs a minimum budget of
  0, and electrical, with 11 inputs of a ``scan_en`` tree net that an INVx2 repeater drives into 19 inverters at
  323.4 ps of slew at SS against 320 ps, which the tile's ECO never repairs since it repairs slew with
  ``scan_en`` held at 0 (a 5% slew margin repaired nothing). The change was reverted, since the fix and both
  sign-off runs again did not fit in the session; the top's run 6 on it was stopped. The final layout stays
  that of run M.

- Link inputs again (O, P). Run N's change came back with the tile's slew repair of the ``scan_en`` tree,
  and tile sign-off run 9 passed on it. Rebuilt on that tile (``make top THREADS=4`` from commit 88ba080),
  the ECO's first round took setup from -70.25 ps to +5.52 ps, found every tile's inputs at +5.5 ps or more
  and delayed no tile clock, and the routed repair ended at +7.70 ps setup and +7.35 ps hold. Flat timing of
  that layout passed in all four runs (func SS setup +4.6 ps on ``local5_in_flit[5]`` into tile 6, func FF
  hold +7.3 ps). To reach +5 ps at sign-off, where run 5 read setup 4 ps below the flow, two scratch ECOs on
  the same routed layout raised the routed repair's margins to 12 ps (setup) and 8 ps (hold): alone it gave
  +10.62 and +8.31 ps (P); with a tile clock delay on every tile whose inputs had less than 10 ps (tiles 4, 5
  and 6) it gave +12.28 and +7.93 ps. P needs no clock delay, so the delay step stays with its 5 ps rule and
  delays nothing in this layout.

Final group slacks of run M (ps, setup at SS; hold at SS and FF):

=====  ========  ========  ==========  ==========  ========  ==========
tile   in        out       top to      tile to     hold in   hold from
                           tile        top                   top regs
=====  ========  ========  ==========  ==========  ========  ==========
0      +26.0     +7.5      +44.0       +28.9       +5.1      +19.5
3      +25.4     +3.4      +52.1       +49.5       +5.5      +18.1
5      +3.9      +46.4     +92.5       +25.2       +5.6      +6.8
7      +4.4      +22.4     +10.9       +42.8       +20.9     +41.1
=====  ========  ========  ==========  ==========  ========  ==========

The other tiles keep their clock and at least +6.8 ps in every group.

Next steps
----------

The three steps written after the earlier runs (room at the mouths, clearing violations late, larger
repeaters on upper layers) were taken as above, in the form that the data called for.
