Top floorplan against the tile abstract
=======================================

This run took the top from its synthesized netlist to a floorplan with the eight hardened tiles, the
pins and the power grid (``make top-floorplan top-grid top-bumps``), against the placed tile's abstract
(133.11 um square). It fixed the die, the tile positions and the strap plan.

Derivation
----------

The floorplan script counts the tile's signal pins on each edge and derives every band from the wires
that cross it, at 70% of the tracks of its layers (M3, M5 and M7 upright, M4 and M6 across, with M2
left to the cells). A channel carries the four row buses that both facing tiles share, one wire per
bit, and each tile's own launch and credit wires. The spine carries both rows' row buses and row
credits and the broadcasts to every tile. The north and south margins carry the two global links of a
corner tile, and the west and east margins carry those links again beside the tile's outer row bus
edge.

.. code-block:: text

   floorplan: a channel on the tiles' west edges carries 522 wires (316 shared, 2 x 103 own)
   floorplan: the spine carries 1535 wires (2 x (632 row bus + 96 credit) + 79 broadcast)
   floorplan: north and south margins carry 308 wires, west and east margins 727
   floorplan: derived channels 11.610 um, spine 60.210 um, margins north and south 12.150 um, west and east 16.200 um

Tile pins on the tracks
-----------------------

The first placement of the tiles stopped: place_macro refused the mirrored tile in column 1 because
its M5 pins left the track grid. The tile draws its pins on its own tracks, which sit a quarter pitch
from its edge on every layer (M3 at 9 nm, M5 at 12 nm, M4 at 12 nm, M6 at 16 nm). Mirrored about an
axis, such pins on two layers of one direction can never be on the tracks together, whatever the
offset, because the two layers ask for positions that differ by 6 nm modulo their common pitch of
12 nm (M3 and M5), or by 8 nm modulo 16 nm (M4 and M6).

The script now sets the tiles in place itself. It moves each column and each row up by at most a few
tracks to the place with the fewest pins off the tracks, keeps every channel at or under 12 um, and
then lays out the final die. The unmirrored axis is then fully on the tracks, and a mirrored axis
keeps one layer. The spine grew by 1.35 um and the south margin by 0.54 um.

==============================  ======================  =====================
tile pins off the tracks        derived positions       after the search
==============================  ======================  =====================
R0 tiles (0 and 2)              924 each                2
MY tiles (1 and 3)              924 each                424
MX tiles (4 and 6)              924 each                204
R180 tiles (5 and 7)            924 each                626
==============================  ======================  =====================

.. code-block:: text

   floorplan: column 1 at x 160.992 um, 422 pins off the vertical tracks
   floorplan: rows at y 12.690 and 207.360 um, 204 and 2 pins off the horizontal tracks
   floorplan: die 599.778 x 352.620 um
   floorplan: channels 11.610, 11.610, 11.610 um, spine 61.560 um
   floorplan: margins north 12.150, south 12.690, west 16.272, east 16.236 um

The remaining pins can only come onto the tracks from the tile. Pins on one upright layer (M5) on the
north and south edges and on M2 and M4 only on the east and west edges would let every orientation
align, or the tile's tracks could start at zero or half a pitch from its edge.

Grid and bumps
--------------

M7 straps (0.544 um, pairs every 5.4 um) land on the tiles' M6 supply pins and feed the spine's M5 and
M6 straps. M8 and M9 straps of 1.6 um alternate between VDD and VSS every 5 um, placed so that every
20 um bump pad covers two straps of its own rail. Routing blockages over the channels during the grid
build keep M5, M6 and M7 straps out of them. Both nets are connected. The 84 bumps whose pads lie inside
the die (42 VDD, 42 VSS) give 924 source points on each rail.

A static drop analysis of VDD from these sources, with 60 mW assumed for each tile (about 0.49 W in
all) and M8 and M9 at 8.4 and 8.9 mohm, gave 6.5 mV worst (0.92%). The tile power is an assumption
until the workload run gives it, and sign-off's own resistances were not used, so this is an estimate
against the 1.6% share.

Not checked
-----------

Detailed routing, so whether the off-track pins of the mirrored tiles can be reached. The via cut
pitches above M6 follow the kit notes and were not run through the DRC deck.
