Top global routing: the spine has one horizontal layer over its SRAMs
======================================================================

The top's first routing attempts stopped in global routing. This record reads
the router's congestion reports of five global routes run on 2026-12-22, all
on the same synthesized top. Until the tile is routed, the top was placed and
its tree built against views of the tile after its clock tree
(``VIEW_SOURCE=build/tile/6_cts.odb``); their abstract blocks M1 to M5 over
the tile, as the routed tile's does. The first run was on the top after its
clock tree; the others on the placed top, which lacks only the tree's nets.
Each global route ran once without congestion iterations
(``-congestion_iterations 0 -allow_congestion``) unless the table says
otherwise, so that the overflow shows where the demand lies. None of these
databases is a flow result.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - layer adjustment
     - overflow, table total
     - overflow summed over congested cells (H / V)
     - wire length (um)
   * - 1
     - ranked start, legalized (the place stage of 651cc03 without its Nesterov step)
     - 0.25 on M2 to M7
     - 430,108 (M6 211,701; M4 108,576; M2 90,143)
     - 54,837 (40,523 / 14,314)
     - 1,630,545
   * - 2
     - run 1's, then the Nesterov placer from it
     - 0.25 on M2 to M7
     - not printed
     - 30,448 (30,363 / 85)
     - not printed
   * - 3
     - as run 2
     - 0.25 on M2 to M5, 0 on M6 and M7
     - 143,485 (M6 125,138)
     - 30,413 (30,391 / 22)
     - 1,270,465
   * - 4
     - as run 2, with every M6 power strap removed
     - as run 3
     - 143,358 (M6 125,382)
     - 30,700 (30,677 / 23)
     - 1,269,545

What the reports show:

- The overflow lies in the spine, between y = 78.8 and 163.9 um, and almost
  all of it is horizontal once the cells are placed by the Nesterov placer.
  In run 2, 14,632 of the 30,448 overflow tracks lie in cells whose
  horizontal capacity is zero.
- The SRAMs are 84.0 um tall and fill the spine's 85.05 um. Their abstracts
  block M1 to M4, so over them, along 300 um of the spine's 480 um, M6 is the
  only horizontal layer. Every net between the centre units (feeder,
  reorder, statistics, parameter store) and the tiles at either end crosses
  two to four SRAMs. Run 4 shows that the M6 power straps cost nothing
  measurable; run 3 that the derating of M6 was not the cause either, though
  it lowered the table's total.
- In run 1 the nets named most often in congested cells were those of the
  Newton step of the statistics unit (``u_stats/u_rsqrt/u_newton``), then
  unnamed buffer nets and the parameter store's nets. The ranked start spreads every
  unit over its whole gap, which stretches the local nets; after the Nesterov
  placer the most named are the pass-through data, the parameter write data,
  ``feed_data``, the staging buses and the partial sums: the long east-west
  buses.
- M7 carries 5 to 10% of its capacity. It runs north to south only.
- A fifth global route with 30 congestion iterations, on the top placed by
  the flow of 651cc03 (Nesterov step included) and run 3's adjustments, had
  reached its 21st extra iteration after 88 minutes on 6 threads and was
  stopped; the router prints no overflow between iterations.

The flow now places with the Nesterov step and routes with M6 and M7
without derating (``flow/top/place.tcl``, ``flow/top/route.tcl``). That does not
make the top routable. The floorplan has to give the east-west buses more
than M6 over the SRAMs: route them over the tile rows on M6, where the tiles
leave about 1,000 free tracks in each row next to the pass-through bus, or
open a horizontal channel through the spine, or move the distributors and
feeders of each tile pair out to their tiles' columns.

The cause: supply via stacks on M6
----------------------------------

Two later global routes, on 2026-12-22, found the larger part of the
shortage in the power grid. The grid joins every M5 strap to the M8 mesh by
a stack of vias through M6 and M7 (``flow/top/pdn.tcl``). The stack's via
array is as tall as the M8 strap it lands on, so each stack left a metal pad
on M6 of 0.054 x 1.514 um. The database of the placed top held 14,760 of
them: at every M5 strap, about a micron apart along the spine, over the SRAMs
and over the tiles, each 1.5 um of every 2 um of height. They blocked about
three quarters of the M6 tracks wherever M5 straps run, which is why run 2
found half of its overflow in cells with no horizontal capacity at all, and
why run 4, which removed only the M6 straps, changed nothing.

A cut count on the top placed by the flow of da27f53 (every signal net whose
pins lie on both sides of a vertical line, the 513 pass-through nets aside,
which run over the tile rows) reads about 1,480 nets across the reorder
macros in the centre of the spine and up to 2,160 across the centre gaps,
against about 1,300 M6 tracks in the spine's 85 um.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, table total
     - overflow summed over congested cells (H / V)
   * - 6
     - the M5 to M8 stacks limited to two rows of cuts (``-max_rows 2``),
       which leaves pads of 0.054 x 0.132 um
     - 22,676 (M6 14,244; M4 6,136)
     - 17,580 (17,568 / 12)
   * - 7
     - as run 6, with a routing band of 6 um above and below every spine
       SRAM, counted as the SRAM's halo; the die grows from 242.730 to
       254.880 um in height
     - 9,425 (M6 5,733; M5 1,509; M7 1,179)
     - 6,687 (6,124 / 563)

Both are single global routes without congestion iterations on the placed
top, with adjustments of 0.25 on M2 to M5 and none on M6 and M7. After run 7
the spine's horizontal overflow lies over the reorder macros in the centre
(about 1,900 of the 6,124), and the rest is spread thinly over the tile rows,
where the cells that report it name the pass-through nets; the vertical
overflow lies in the 3 um gap of parameter distributor 1. Run 6 with 30
congestion iterations was stopped at its eighth iteration once run 7 had
been judged; the router prints no overflow between iterations.

The flow now builds the stacks with two rows of cuts (``flow/top/pdn.tcl``)
and the floorplan with the bands (``sram_band`` in
``flow/top/settings.tcl``). The bands are halos in the utilization rule, so
the free rows and the gaps keep their sizes and only the die grows.
