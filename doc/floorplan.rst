Top floorplan
=============

The top is a rectangle about twice as wide as tall. Tiles 0 to 3 form the
north row as drawn, and tiles 4 to 7 the south row, mirrored about the x axis
(MX), so that every tile's pin edge faces the horizontal spine between the
rows. The die has no margin beyond the tiles and the spine. The figures below
are those of the floorplan stage (``flow/top/floorplan.tcl``) on the
two-lane tile, which prints them on lines starting with ``floorplan:``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - tile
     - 117.558 x 78.840 um
     - the tile's abstract (``doc/tile.rst``)
   * - spine
     - 85.050 um tall
     - the SRAMs' 84 um plus 1 um, rounded to rows
   * - die
     - 480.330 x 242.730 um (116,591 um2)
     - four tiles and three channels wide, two tiles and the spine tall
   * - tiles, SRAMs and halos
     - 99,363 um2 and 5,746 um2
     - eight tiles, 14 macros, pin-access strips of 3.726 um
   * - free area
     - 11,482 um2
     - die less tiles, macros and halos
   * - top cells after scan replacement
     - 6,032 um2 (40,536 cells)
     - synthesized area, flops counted as scan flops
   * - utilization of the free area
     - 52.5%
     - the specification's 52%
   * - channels between tiles
     - at most 10 um
     - wider where the pass-through stages sit

The width is set by the four tile columns. The spine's free width is then
shared out between its gaps by the cell area of the units placed in each, and
the pin-access strips take what remains, so that the top's cells fill 52% of
the free area.

Spine
-----

From west to east the spine holds the configuration block and the ring hop;
for columns 0 and 1 the parameter macro, its distributor, staging banks m
and m + 4 back to back and the column registers; the reorder macros back to
back in the centre with the feeder, the statistics unit and the output logic
in the two centre gaps; and columns 2 and 3 mirrored, staging banks first.
Every staging bank stays under its own tile column. All macros have their
pins on their west edge, which R0 and MX keep west and MY turns east, so each
macro's pin edge faces the gap of the logic that drives it.

Pins and pass-through
---------------------

The activation and weight streams and ``clk`` enter at the north centre on
M7, and the output stream, ``scan_en`` and ``scan_in`` sit at the south
centre on M7. The scan outputs sit on M7 straight below tile 7's scan
outputs, because tile 7 ends every chain and drives them without a
register, and the functional mode still gives them only half the period.
``cfg_clk``, ``cfg_rst_n`` and the ring enter at the west end of the spine
on M6 and the ring leaves at the east end. The pass-through bus enters on
the west edge on M6, bits 256 to 511 and the valid over the north row and
bits 0 to 255 over the south row, so that every bit runs straight to the
east edge. Stage 1 is placed in the channels between tiles 0 and 1 and
between tiles 4 and 5, and stage 2 between tiles 2 and 3 and between tiles 6
and 7, each bit in the row of its pins.

Power grid
----------

The top's rows have M1 and M2 rails, the spine has M5 and M6 straps, every
channel that holds cells has a VDD and VSS pair of M5 straps, and an M8 and
M9 mesh covers the die, joined to the tiles' M5 pins and the macros' M4 pins.
The static drop is shared as 0.3% inside the tile and 1.7% at the top. The
feed points for the top's IR analysis are the pads along the spine at about
25 um pitch and about 50 um elsewhere, across each pad's width
(``scripts/top_power_sources.tcl`` writes them).
