Eighth top's global route: the vertical overflow lies at the staging banks' pin edges
=====================================================================================

The eighth top's global route ended with an overflow of 2,489, of which 1,898 is vertical, on M5
(1,050) and M7 (848), while M7 as a whole carries 8.5% of its capacity (run record "Eighth routed
top: fewer supply stacks over the SRAMs, buffered output ports"). The router's report file lists
only the congested cells of its 2-D grid, so it cannot tell the layers apart. This record maps the
overflow by layer and names its cause.

The global route was run again on the eighth top's tree-stage database
(``build/top-eighth/6_cts.odb``) in a separate build folder with the settings of
``flow/top/groute.tcl``: signals on M2 to M7 and clocks on M3 to M7, an adjustment of 0.25 on M2
to M5 and none on M6 and M7, pin access first, the non-default rules taken off 70 clock nets,
five congestion rounds and ``-allow_congestion``. It ran on 4 threads in place of 8 and also
wrote the route guides (``write_guides``). It took 10 min 47 s with a peak of 2.6 GB, and its
report matches the flow's run line for line:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              619266        270946           43.75%             2 /  0 / 174
   M5              767609        306745           39.96%             1 /  5 / 1050
   M6             2145019       1036748           48.33%             4 /  0 / 399
   M7             3342093        284037            8.50%             0 /  5 / 848
   Total          8337637       2452451           29.41%             8 / 10 / 2489
   [INFO GRT-0018] Total wirelength: 1536550 um

Method
------

The global router stores, for every gcell (0.57 um square here) and every layer, the capacity of
the gcell's edge and its usage in the database's gcell grid, where the usage includes the tracks
that obstructions, supply shapes and the layer adjustment take. ``scripts/overflow_map.tcl``
reads that grid from the saved database and sums the usage over capacity by layer, by 10 um of x
and y, and over the worst 10 um windows. With the guides it names the nets that cross an
overflowing edge in each window:

.. code-block:: text

   GROUTE_DB=build/h3/7_groute.odb GUIDES=build/h3/route.guide openroad -no_init -exit scripts/overflow_map.tcl
   overflow_map: 844 x 447 gcells of 0.57 um
   overflow_map: overflow by layer: M2 18, M3 0, M4 174, M5 1050, M6 399, M7 848

Its layer totals equal the router's. Counted from the guides, the wires that cross each gcell
edge add up to the router's demand on every layer to within 3 tracks (M5 306,743 against
306,745, M7 284,037 against 284,037), so the free tracks of an edge are its capacity less the
usage that the guides do not account for. Given the tree-stage database, which holds no gcell
grid, the script stops:

.. code-block:: text

   Error: overflow_map.tcl, 21 overflow_map: build/top-eighth/6_cts.odb has no gcell grid, so no global route was run on it

Where the overflow lies
-----------------------

By 10 um of x, bins with a total of at least 10 (the other bins hold 88, all of it on M4 and
M6):

=========  ===  ===  ===  ===  ===
x (um)     M2   M4   M5   M6   M7
=========  ===  ===  ===  ===  ===
40-50      0    0    312  0    213
50-60      0    9    0    2    0
80-90      0    0    198  1    78
130-140    1    7    2    56   32
140-150    0    0    0    36   0
150-160    0    0    0    31   0
160-170    1    19   0    21   0
170-180    0    2    278  3    75
220-230    6    18   1    140  0
240-250    0    10   0    2    0
250-260    6    8    0    1    0
310-320    0    5    0    18   17
330-340    0    10   0    4    0
340-350    4    9    0    4    0
390-400    0    4    78   0    84
420-430    0    38   0    11   0
430-440    0    13   181  3    349
=========  ===  ===  ===  ===  ===

By 10 um of y, bins with a total of at least 10 (the other bins hold 21, all on M6). The spine
runs from 78.84 to 176.04 um:

=========  ===  ===  ===  ===  ===
y (um)     M2   M4   M5   M6   M7
=========  ===  ===  ===  ===  ===
70-80      0    18   0    12   0
80-90      0    54   47   26   58
90-100     0    1    79   16   105
100-110    0    25   57   48   63
110-120    0    0    121  7    100
120-130    0    0    284  6    170
130-140    0    1    69   11   14
140-150    0    0    10   21   52
150-160    0    13   133  47   82
160-170    11   11   250  78   202
170-180    7    51   0    56   2
180-190    0    0    0    14   0
230-240    0    0    0    14   0
240-250    0    0    0    22   0
=========  ===  ===  ===  ===  ===

The worst windows and the nets named there (the count is of nets in each group):

.. list-table::
   :header-rows: 1

   * - window x, y (um)
     - overflow
     - nets
   * - 40-50, 160-170
     - M5 195, M7 94
     - ``g_tile[0].stage_rdata`` 67, ``stage_wdata`` 28
   * - 170-180, 120-130
     - M5 163, M7 65
     - ``g_tile[5].stage_wdata`` 58, ``g_tile[1].stage_wdata`` 12, ``g_tile[5].stage_addr`` 7
   * - 40-50, 150-160
     - M5 107, M7 59
     - ``g_tile[0].stage_rdata`` 71, ``stage_wdata`` 37
   * - 430-440, 90-100
     - M5 59, M7 105
     - ``g_tile[7].stage_wdata`` 51, ``stage_rdata`` 20
   * - 80-90, 120-130
     - M5 93, M7 50
     - ``g_tile[4].stage_wdata`` 44
   * - 390-400, 160-170
     - M5 52, M7 75
     - ``g_tile[3].stage_rdata`` 49, ``stage_wdata`` 10
   * - 430-440, 80-90
     - M5 40, M7 58, M4 10
     - ``g_tile[7].stage_wdata`` 52, ``stage_rdata`` 27, ``pt_out_data`` 6

Every M5 and M7 overflow lies in the spine, in the gcells within 0.6 um of a staging bank's
pin-access strip: 1,049 of the 1,050 on M5 and all 848 on M7. Of the 503 nets that cross an
overflowing M5 or M7 edge, 483 connect a tile's staging port to its bank. By bank:

.. list-table::
   :header-rows: 1

   * - staging bank
     - pin edge x (um)
     - M5 / M7 overflow
     - worst row y (um)
     - strip M5 + M7 used / free
     - strip M3 used / free
     - M7 over the SRAM used / free
   * - 0 (north)
     - 49.19
     - 312 / 213
     - 165.0
     - 132 / 129
     - 2 / 95
     - 18 / 267
   * - 4 (south)
     - 82.63
     - 198 / 78
     - 120.0
     - 85 / 150
     - 3 / 107
     - 17 / 259
   * - 1 (north)
     - 136.78
     - 2 / 32
     - 169.0
     - 58 / 141
     - 42 / 98
     - 40 / 258
   * - 5 (south)
     - 170.22
     - 278 / 75
     - 126.8
     - 121 / 128
     - 13 / 95
     - 37 / 259
   * - 2 (north)
     - 310.85
     - 0 / 17
     - 151.3
     - 44 / 132
     - 11 / 94
     - 14 / 267
   * - 6 (south)
     - 344.29
     - 0 / 0
     - none
     -
     -
     -
   * - 3 (north)
     - 398.44
     - 78 / 84
     - 169.0
     - 101 / 143
     - 25 / 103
     - 50 / 258
   * - 7 (south)
     - 431.88
     - 181 / 349
     - 89.2
     - 136 / 127
     - 0 / 95
     - 28 / 267

The row figures are summed over the gcells of the 4.968 um strip (or of the SRAM) in the gcell
row where the bank's M5 and M7 overflow is largest. Within a strip the overflow sits in the one
to three gcell columns next to the SRAM's edge, so a strip can overflow with free tracks left
further from the edge (bank 4).

The horizontal overflow is a different matter. M6 and M4 overflow lies at the even reorder
macro's pin edge (x 220-230 um, M6 140) and along staging bank 1 (x 130-170 um, M6 144), and thinly
over the tile rows. Its 2-D overflow, with every horizontal layer summed, is 401 of the 591,
so most of it is a true shortage of horizontal tracks (top floorplan, section "Track budget").

Cause
-----

Each staging bank has 266 signal pins on M4, in one column at its pin edge: read data over 36.6
um at the end near its tile, write data above it, and address and enables at the far end. Each
pin's net runs to its tile's staging port, a pin on M5 at the tile's edge. The OpenROAD global
router never routes a net below the lowest layer of its pins (``GlobalRouter::getNetLayerRange``
raises the net's lowest layer to its lowest pin layer), so these nets may use M4 to M7 only, and
their north-south runs from the tile's edge down the pin edge have M5 and M7 alone. Only 9 of the
2,128 staging nets have an M2 or M3 wire longer than a gcell.

The router plans its routes on a 2-D grid that sums the layers, where a strip gcell offers M3, M5
and M7 together, about 29 free tracks. It therefore packs the staging nets' runs into the gcells
beside the pin edge, and the layer assignment afterwards cannot put them on M3. The figures show
it: the vertical 2-D overflow, with M3, M5 and M7 summed on every edge, is zero, while the 3-D
overflow on M5 and M7 is 1,898 on 767 edges. At bank 0's worst row the strip's M5 and M7 carry
132 wires on 129 free tracks, its M3 carries 2 on 95, and M7 over the bank's own SRAM carries 18
on 267. The five congestion rounds do not change that.

The other suspects were measured and ruled out:

.. list-table::
   :header-rows: 1

   * - suspect
     - figure
   * - the 580 north stream pins on M7 over tile 1 (x 175-216 um)
     - no overflow on M5 or M7 over the north tile row; M7 there uses 39,414 of 88,256 free edge
       tracks
   * - the output pins on the south edge
     - no overflow on M5 or M7 over the south tile row
   * - the tiles' pin edges
     - no M5 or M7 overflow within 1.2 um of either tile edge
   * - the SRAMs' pin-access strips in general
     - the parameter and reorder macros' strips hold 1 of the 1,898; all the rest lies at the
       staging banks
   * - supply straps and stacks on M5 and M7
     - M7 loses no tracks to them (8.9 free of 8.9 a gcell in the strips, over the SRAMs and over
       the tiles); M5 has 7.5 free of 11.9 a gcell in a strip (the 0.25 adjustment takes 3.0) and
       2.8 over an SRAM, where the SRAM grid's straps stand. They narrow M5 but do not explain why
       M7 overflows beside 8.9 idle tracks a gcell.
   * - layer assignment at the pins
     - the cause, as above

Fix
---

The following has not been run. Because the staging nets cannot use M3, the router's grid should
not offer it to them in the strips. A region adjustment on M3 over the eight staging strips in
``flow/top/groute.tcl`` (``set_global_routing_region_adjustment`` on the strip's rectangle, layer
M3, about 0.9) makes the 2-D grid there nearly as narrow as the layers that the staging nets can
take, so that the router spreads their runs over the SRAMs on M7, where at each worst row 240 or
more tracks stand free, and brings them to the pin edge on M6 at the pin's row. The parameter
store's and the gaps' nets, which do use M3 in the strips (26,000 of 153,000 free edge tracks in
the eight strips), then share the rest. Over staging banks 1 and 5 the horizontal layers have the
least margin (24 and 160 tracks, top floorplan, section "Track budget"), so the M6 jogs may move
some overflow there.

A floorplan alternative is to widen the staging strips. The strip's M5 and M7 offer about 26
tracks a micron, so 266 runs want about 10.2 um of strip against 4.968 um, 42 um more across the
eight banks. The spine has no such width, since the strips share what the SRAMs and the gaps
leave, so this needs a wider die. The banks also differ by where their pin edge stands against
their tile's staging pins, which span 54.4 um of the tile's edge. Banks 1 and 6, whose pin edges
lie 11.7 and 20.8 um beyond the ends of that span, overflow by 34 and 0. Bank 4's edge lies 1.3 um
beyond the end and the other five within the span, and all but bank 2 (17) overflow by 162 to
530. Moving the banks along the spine, so that each pin edge stands clear of its tile's staging
pins, may therefore help as well. That has not been tried either.

Not run or not checked
----------------------

- Neither fix has been run, and no detailed route followed the rerun.
- The rerun used 4 threads in place of the flow's 8. Its report and its per-gcell capacities and
  usage equal those of the flow's ``7_groute.odb`` exactly.
- The net groups in the windows come from the guides, which give the gcells of a route and not
  its tracks.

``runs/top_overflow_map_eighth.png`` shows the rerun's overflow, vertical in blue and horizontal in
red, with the tiles in light grey and the SRAMs in dark grey; the darker shades mark three or more
tracks over.

Centre floorplan's global route: distributor 1's corner and the band under staging bank 7
==========================================================================================

The centre floorplan's global route ended with 674 tracks of overflow (run record "Ninth routed
top", section "The centre floorplan, to the global route"), 425 of them on M6 and 147 on M4. Most
of it lies in two places along the south edge of the spine. One is the south end of parameter
macro 1's pin edge, where distributor 1's gap meets the stage channel between tiles 4 and 5. The
other is the routing band under staging banks 3 and 7. This section names the nets in both, gives
their cause and proposes a floorplan change for each. Positions are read from the tree-stage
database.

Rerun with guides
-----------------

The global route was run again on a copy of ``build/top/6_cts.odb`` in a separate build folder,
with ``build/study-centre/groute_guides.tcl`` (not committed). It is ``flow/top/groute.tcl`` with
that folder's paths, 4 threads in place of 8 and ``write_guides`` after ``global_route``. The timing
reports after the route were left out, since they do not change the routes. It took 10 min 43 s
with a peak of 2.6 GB and gave the flow's figures exactly:

.. code-block:: text

   openroad -no_init -no_splash -exit -threads 4 build/study-centre/groute_guides.tcl
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665785        276709           41.56%             3 /  0 / 38
   M3              696203        264844           38.04%             0 /  1 /  3
   M4              619269        266770           43.08%             3 /  0 / 147
   M5              766443        324687           42.36%             0 /  3 / 44
   M6             2143286        985515           45.98%             4 /  0 / 425
   M7             3341222        282122            8.44%             0 /  1 / 17
   Total          8232208       2400647           29.16%            10 /  5 / 674

   GROUTE_DB=build/study-centre/7_groute.odb GUIDES=build/study-centre/7_groute.guide openroad -no_init -no_splash -exit -threads 2 scripts/overflow_map.tcl
   overflow_map: 844 x 447 gcells of 0.57 um
   overflow_map: overflow by layer: M2 38, M3 3, M4 147, M5 44, M6 425, M7 17
   x 420-430 y  80- 90   106  (M4 32, M6 74)  g_tile[7].stage_wdata[*] 39, norm_data[*] 13, g_tile[7].stage_rdata[*] 8, pt_out_data[*] 8
   x 120-130 y  70- 80    78  (M2 8, M3 3, M4 13, M5 5, M6 47, M7 2)  pass_data[*] 21, u_param_store/read_data[*] 17, param_data[*] 8, scan_chain[*] 6
   x 120-130 y  80- 90    77  (M2 20, M4 21, M6 36)  u_param_store/read_data[*] 30, param_data[*] 13, u_stats/column_sq[*] 13, pass_data[*] 8
   x 410-420 y  80- 90    68  (M4 18, M6 50)  g_tile[7].stage_wdata[*] 39, norm_data[*] 14, g_tile[7].stage_addr[*] 6, pt_out_data[*] 6

The map's tables by x and by y and its worst windows equal those of the flow's
``build/top/7_groute.odb`` line for line. The 10 um columns at x 120 to 130 um and 410 to 430 um
hold 409 of the 674 tracks.

The map groups nets by name only, and a name such as ``param_data[*]`` or ``net1749`` does not say
what the net connects. Two more scripts in the same folder (not committed) read the same database
and guides. ``nets.tcl`` takes the nets that cross an overflowing gcell edge in a window and groups
them by the pins at their ends, looking through the top's buffers. ``cuts.tcl`` counts the guides
that cross one vertical line of gcell edges, by layer and group, with the line's capacity and
usage. A net counts once in a window and once per gcell row at a line.

Distributor 1's corner (x 120 to 130 um, y 70 to 90 um)
--------------------------------------------------------

Parameter macro 1 (MY) stands at x 90.76 to 124.01 um, with its 256 read-data pins on M4 at its
east edge between y 85.39 and 122.11 um. Its pin-access strip reaches x 129.03 um, and
distributor 1's gap spans x 129.03 to 132.03 um. Below the spine, stage channel 4/5 lies at x
117.56 to 121.58 um. Tile 5's feed pins (x 123.46 to 134.74 um) and parameter pins (x 135.36 to
148.32 um) are on M5 at its north edge.

.. list-table:: Nets at the overflowing edges
   :header-rows: 1

   * - net group
     - x 120-130, y 70-80 (78: M2 8, M3 3, M4 13, M5 5, M6 47, M7 2)
     - x 120-130, y 80-90 (77: M2 20, M4 21, M6 36)
   * - distributor 1's own nets
     - 45
     - 29
   * - parameter macro 1's read data to distributor 1
     - 17
     - 30
   * - distributor 1 to tiles 1 and 5 (``param_data``)
     - 12
     - 14
   * - distributor 0 to tiles 0 and 4 (``param_data``)
     - 4
     - 41
   * - feeder to tile 5 (``feed_data``, ``feed_valid``)
     - 22
     - 56
   * - pass-through between the stages (``pass_data``)
     - 21
     - 8
   * - statistics columns to the statistics unit (``column_sq``)
     - 0
     - 19
   * - tile 4's normalized outputs to the gathers
     - 5
     - 4
   * - tile 4 and 5 scan chains to their lockup latches
     - 8
     - 8
   * - statistics, configuration, reset and scan-enable broadcasts
     - 12
     - 8
   * - clock and other nets
     - 1
     - 9
   * - all
     - 147
     - 226

.. list-table:: Routes across the gcell edges at x 122.55 um
   :header-rows: 1

   * - rows
     - M2 used / capacity
     - M4 used / capacity
     - M6 used / capacity
     - largest groups (tracks)
   * - over tile 5, y 60 to 78.84 um
     - 483 / 482
     - 394 / 392
     - 315 / 294
     - distributor 1's own 70, ``pass_data`` 44, read data 12, distributor 1 to tile 5 6
   * - routing band, y 78.84 to 85.34 um
     - 182 / 176
     - 148 / 142
     - 113 / 107
     - feeder to tile 5 107, distributor 0 to tile 4 47, distributor 1's own 37, distributor 1 to
       tile 5 20, tile 4's outputs 19, read data 17, statistics columns 16, ``pass_data`` 15
   * - over parameter macro 1, y 85.34 to 95 um
     - 248 / 248
     - 204 / 202
     - 148 / 152
     - distributor 0 to tile 4 37, read data 35, distributor 1's own 24, statistics columns 10,
       feeder to tile 4 8

Over the tile and the macro, M2 and M4 are used up by the obstructions of the abstract and the
macro.

Most of these routes are detours that placement made. The parameter store sends each distributor's
64 output bits to both tiles of its column, and the netlist carries the copy for the south tile as
256 BUFx2 cells at the parameter store's own level (``u_param_store/_1741_`` and the like, driving
``param_data[256]`` to ``[511]``). The placement's gap map (``gap_units`` in
``flow/top/settings.tcl``) gives every ``u_param_store/`` cell outside the distributors to
``centre_west``, so placement put 128 of these cells at x 190 to 210 um and 128 at x 250 to 310 um.
Every parameter bit of tiles 4 to 7 therefore runs from its distributor to the centre and back.
Distributor 0's copies for tile 4 go from x 41 um to x 200 um and back to tile 4's pins at x 13.8 to
26.7 um, and distributor 1's go from x 129 um to x 202 um and back to tile 5's pins. At x 122.55 um
the two make 115 crossings (M2 21, M4 18, M6 76).

East of distributor 1's gap the spine has no rows for 65 um (x 132.03 to 197.25 um: bank 1's strip,
banks 1 and 5, bank 5's strip, the even reorder macro and its strip). Repair buffers every long net
across that stretch, and the legalizer moves the buffers into the nearest rows, first the gap's.
After placement the gap holds 739 buffers of other units (158.9 um2, 170 of them on the parameter
copies) beside distributor 1's own 106.4 um2 of cells, in 277.1 um2 of rows. The distributor does
not fit. 239 of its 921 cells stand in column 0's gap (x 87.76 to 90.76 um), on the far side of
parameter macro 1, and after the tree stage 99 of them stand in stage channel 4/5 below the spine (y
55 to 79 um), beside the first pass-through stage, its port buffers and its hold cells. The 56
buffers that drive tile 5's feed pins stand in column 0's gap as well (x 87 to 91 um), 33 to 47 um
west of the pins they drive, so tile 5's 56 feed nets pass the corner twice (107 tracks at the
line).

The layers leave these nets no other way. Below y 78.84 um tile 5's abstract blocks M1 to M5, so a
net from a cell in the stage channel goes east over the tile on M6 alone, or climbs the 4 um channel
on M3, M5 and M7. The 6.5 um routing band between the tile and the macro is the only place with M2
and M4, and there all three horizontal layers are over capacity. Over parameter macro 1, which
blocks M1 to M4, M6 has 4 tracks left at the line. The macro's read data leave their pins on M4 and
reach the distributor's cells in column 0's gap and in the channel through the same band and over
the macro on M6.

Proposed fix (not built). Each distributor's 64 copy buffers go to that distributor's gap: the
floorplan's unit table (top floorplan, section "Spine") lists them with the distributor, and the gap
sizing counts their area. A south tile's parameter bits then run from the distributor's gap straight
to the tile, as the north tile's do. At x 122.55 um this frees the 115 crossings of the round trips,
against 44 tracks of overflow at that line (M2 7, M4 10, M6 27). It also takes the copies' 170
repair buffers (37.7 um2) out of distributor 1's gap, which may let the distributor's own cells back
from column 0's gap and the stage channel. The feeder's detour and the other 569 foreign buffers in
the gap (121 um2) stay as they are.

The band under staging banks 3 and 7 (x 410 to 430 um, y 80 to 90 um)
----------------------------------------------------------------------

Staging bank 3 (MX) stands at x 398.23 to 414.95 um with its pin edge west. Bank 7 (MY) stands at
x 414.95 to 431.67 um with its pin edge east, read data at y 85.39 to 121.97 um, write data at
124.56 to 161.14 um, and address and enables at 163.73 to 168.91 um. Tile 7's staging pins are on
M5 at its north edge (y 78.84 um). The enables and address lie at x 390.67 to 392.50 um, the
write data at 392.74 to 418.80 um and the read data at 419.04 to 445.10 um. The routing band under
the banks spans y 78.84 to 85.34 um.

.. list-table:: Nets at the overflowing edges
   :header-rows: 1

   * - net group
     - x 410-420, y 80-90 (68: M4 18, M6 50)
     - x 420-430, y 80-90 (106: M4 32, M6 74)
   * - tile 7's write data to bank 7
     - 42
     - 39
   * - tile 7's address and enables
     - 8
     - 7
   * - bank 7's read data to tile 7
     - 2
     - 8
   * - tile 7's normalized outputs to the gathers
     - 14
     - 13
   * - pass-through outputs, second stage to ``pt_out_data``
     - 6
     - 8
   * - statistics and configuration broadcasts
     - 4
     - 4
   * - all
     - 76
     - 79

.. list-table:: Routes across the gcell edges at x 415.53 and 425.79 um
   :header-rows: 1

   * - line and rows
     - M2 used / capacity
     - M4 used / capacity
     - M6 used / capacity
     - largest groups (tracks)
   * - x 415.53 um, band
     - 123 / 176
     - 136 / 142
     - 110 / 107
     - write data 84, pass-through outputs 68, tile 7's outputs 32, address and enables 10
   * - x 425.79 um, band
     - 120 / 176
     - 140 / 142
     - 99 / 107
     - pass-through outputs 70 (M2 30, M4 19, M6 21), write data 62 (M4 26, M6 36), tile 7's
       outputs 32, read data 22 (M4 20, M6 2), address and enables 8
   * - x 425.79 um, over bank 7 to y 95 um
     - 248 / 248
     - 202 / 202
     - 55 / 152
     - pass-through outputs 19, read data 11, distributor 3 to tiles 3 and 7 9, statistics
       columns 9, write data 6

In every gcell column of the band from x 412 to 432 um, M4 carries 132 to 142 of its 142 tracks and
M6 96 to 113 of 107, while M2 keeps 52 to 57 tracks free.

Bank 7's pin edge stands 13 um east of the end of tile 7's write data. Of the 266 nets between tile
7 and bank 7, 200 have their tile pin west of the pin edge, and 168 of them still have to cross x
425 um. Their pins are on M4 and M5, and the router keeps a net on and above its lowest pin layer,
so they have M4 to M7 only. In the band that leaves M4 and M6, since M2's free tracks are below
their layers. Over the banks, which block M1 to M4, M6 is the only horizontal layer, and over tile 7
only M6 is free, with 1 to 4 tracks left a gcell row after the route. At x 425.79 um the router put
92 of the staging crossings in the band (M4 49, M6 43) and 17 over bank 7 below y 95 um, where 97 M6
tracks stand free. The eighth top showed the same packing for M3 in the strips (section "Cause"
above). Here the 2-D grid likely counts M2 in the band for nets that cannot use it, but the router's
2-D plan was not read.

Three other groups share the band. Tile 7's 32 normalized outputs run west from x 469 to 475 um
towards the gathers in ``centre_west``, through buffers at x 390 to 392 um. The statistics and
configuration broadcasts reach tile 7 through buffers at the south end of distributor 3's gap. And
85 of the 256 pass-through bits of the south row leave tile 7's rows between the second stage (x 363
um) and their pins on the east edge, and run east in the spine's band instead (70 tracks at x 425.79
um). 98 input bits do the same over tile 4, and 9 of them cross the overflowing edges of the window
at x 30 to 40 um, y 80 to 90 um (14 tracks). Over tile 7 the M6 rows of these bits still have 1 to 4
free tracks a gcell after the route, with 0 or 1 at columns 5.1 to 5.7 um apart. Why the router
takes the bits into the spine was not found.

Proposed fix (not built). Column 3's staging banks face each other: bank 3 in R180 at x 393.21 to
409.93 um with its pins east and its read data still at the top, bank 7 in R0 at x 419.97 to 436.69
um with its pins west and its read data still at the bottom, and both pin-access strips between them
(x 409.93 to 419.97 um). The column keeps its width, and every other macro and gap stays where it
is. Bank 7's pin edge then stands 1.2 um east of the boundary between tile 7's write and read data,
and bank 3's 9 um west of it. Counted from the pin positions, the tile 7 nets that must cross x 425
um fall from 168 to 98, since only the read data east of that line then run west. At the worst line
beside bank 7's pin edge they fall from 200 to 143, and beside bank 3's, tile 3's nets fall from 229
to 172, which also eases the window at x 410 to 420 um, y 170 to 180 um (16 tracks, tile 3's read
data). The mean horizontal run of tile 7's read data grows from 6.6 to 12.1 um and that of tile 3's
shrinks from 33.8 to 22.1 um, and the longest run in the column falls from 46.9 to 35.2 um (tile
3's). Nothing changes at x 415 um, where 119 tile 7 nets cross either way, so the window at x 410 to
420 um keeps its write-data share. The pass-through detour is left as it is. Both strips then lie
side by side, and their M5 and M7 have to be checked again.

Not run or not checked
----------------------

- Neither fix has been built or routed. The tracks they free are counted from the guides and the
  pin positions, not from a route.
- The router's 2-D plan was not read, so the reason why the staging nets stay in the band rather
  than on M6 over bank 7 is inferred.
- Why 85 output and 98 input bits of the pass-through bus leave the south tile row was not found.
- Whether distributor 1's cells return to their gap once the copy buffers leave it, and what the
  shorter parameter nets do to setup, hold and the repair's buffers, was not checked.
- The M3 adjustment in ``flow/top/groute.tcl`` covers a 4.968 um strip, while the centre
  floorplan's strips are 5.022 um wide. Whether the one site left out matters was not checked.
- The window at x 170 to 180 um, y 120 to 130 um (23 tracks on M5 and M7, tile 5's write data in
  bank 5's strip) was not studied further.
- The rerun used 4 threads in place of 8. Its report and overflow map equal the flow's.
- The guides give the gcells of a route and not its tracks.
