Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the change made, and the test or run that covers it. Bench runs
are named by their plusargs (``test=workload`` and so on). Findings that only
a routed layout can show are covered by the first full pass of both levels,
which has not been run yet.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Select, multiply and accumulate in one cycle need about 1,230 ps at
       SS against 909.5 ps.
     - serious
     - Three lane stages: select, multiply, accumulate.
     - Placed timing of the tile at SS (runs/).
   * - R2
     - A ready that is a bare register accepts a beat in the first cycle of
       a reset.
     - serious
     - Each ready is its register ANDed with the synchronized reset.
       ``rst_n`` must stay low for at least three periods of ``clk``, so
       that it is sampled low at two edges at least, because a core reset
       sampled at one edge leaves ``act_ready`` at 1 one cycle into the reset
       window. ``cfg_rst_n`` must stay low for at least two periods of
       ``cfg_clk``.
     - Assertion in every bench run; ``test=reset_core``,
       ``test=reset_pulse``.
   * - R3
     - A core reset of 10 cycles loses 14 pass-through beats, and a
       configuration reset loses ring frames for blocks further east.
     - serious
     - No reset on the two pass-through stages or the ring's forwarding
       register; frames for this block are forwarded unexecuted while its
       registers are in reset.
     - ``test=reset_core``, ``test=reset_cfg``.
   * - R4
     - A toggle-qualified apply applies defaults after a configuration reset
       and depends on the parity of the apply count after a core reset.
     - serious
     - Four-phase request and acknowledge, writes refused while busy, a
       pending copy captured within four cycles and applied at idle,
       unconfigured after a core reset, illegal counts refused.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=ring``.
   * - R5
     - With two lanes, channel 2 maps to a lane that does not exist and the
       fixed cycle bounds fail an accepted build.
     - serious
     - G = 8 x LANES, LANES in one include read by both levels and the
       testbench, bounds as a share of 15C / LANES.
     - ``FIGURE lanes`` and the run-interval figures of
       ``test=workload``, read by the locked goals.
   * - R6
     - A registered ``scan_en`` at the tile boundary captures on the first
       shift edge.
     - serious
     - Scan ports cross the tile boundary unregistered; ``scan_en`` is
       buffered to every scan enable and clock-gate test pin.
     - Scan shift simulation on the routed netlists (first full pass).
   * - R7
     - Staging read hold fails by 71 ps on 1,024 bits when the bank's clock
       leads by the tile's insertion delay.
     - serious
     - Each staging bank is tapped 60 to 150 ps ahead of its tile's
       registers at SS.
     - Flat timing of the staging read and write paths at SS and FF (first
       full pass).
   * - R8
     - 82 mW of macro power in the spine gives about 1.7% drop at a 50 um pad
       pitch, over the top's share.
     - serious
     - Pads along the spine at about 25 um pitch, feed points across each
       pad, the 2% split as 0.3% in the tile and 1.7% at the top.
     - signoff's ir check at both levels (first full pass).
   * - R9
     - A variance of zero or below has no seed index.
     - moderate
     - Variance clamped at zero and an epsilon of 2^-8 added.
     - ``test=corner`` with the ``corner`` and ``c120_negvar`` cases.
   * - R10
     - Statistics of run n + 1 overwrite those of run n under output
       backpressure.
     - moderate
     - Normalization of run n must end before the statistics of run n + 1
       can arrive; see C3 for the final rule.
     - ``test=stalls``.
   * - R11
     - The first-cut outline leaves the top near 26% utilization.
     - moderate
     - No die margin, a spine of macro height plus 1 um, narrow channels,
       outline recomputed at RTL freeze.
     - The top floorplan check in CI.
   * - R12
     - Port registers give the pass-through four cycles and the ring two
       hops.
     - moderate
     - The two stages are the bus's only registers, the hop is the ring's
       only register.
     - ``FIGURE passthrough_cycles_min`` and ``_max``; the hop check of
       ``test=ring``.
   * - R13
     - Pass-through flops in a channel sit on rails that reach no strap.
     - moderate
     - A VDD and VSS pair of M5 straps down every channel that holds cells.
     - signoff's grid check and the unconnected-supply check of the top's
       placement.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - After an apply of a new channel count is captured during a run, the
       next layer's activations are still accepted as runs of the old layer
       with its weights.
     - serious
     - Every layer starts with an apply. Once an apply is captured the core
       takes no beat of a new run, drains, applies, takes exactly C weight
       records and only then raises ``act_ready``.
     - ``test=layer_change``.
   * - C2
     - With lanes staggered by a third of a channel, either the run interval
       is 495 cycles against 480 at C = 96, or a layer's last run cannot end
       because its tail waits behind the next run's beats.
     - serious
     - Lanes of a tile advance together, with a shadow weight register each,
       so no stagger is needed. The beat order is fixed, with every beat of
       run n before any of run n + 1, and a trace of that order through
       column buffers of four shows no stall after the first columns of a
       layer.
     - ``FIGURE run_interval_c96`` and ``_c384`` of ``test=workload``;
       ``test=layer_change``.
   * - C3
     - Stopping the feed when the output stalls is too late: buffered
       columns still complete pixels of run n + 1, whose statistics then
       overwrite those of run n in use.
     - serious
     - The lanes do not take the first step of group K - 1 of run n + 1
       until the tile has sent the last normalized beat of run n, whatever
       ``norm_ready`` does.
     - ``test=stalls`` with long output stalls at C = 384.

Change of architecture
----------------------

The fix for C2 changes the plan: lanes no longer run staggered, and each lane
holds a shadow weight register of 49 weights and a bias (416 flops a lane,
about 1,250 a tile at three lanes). The change was checked against the same
cases as the plan. The parameter port still needs only one record request at
a time, because a group takes 112 cycles and three records take 21 beats.
Three lanes now finish a pixel in the same cycle, so the shared squarer takes
three cycles for them, within the seven that a pixel lasts. The staging port
sees three conv-output words every 56 cycles instead of staggered ones, which
its write queue absorbs.

Findings on the reorder floorplan
---------------------------------

The floorplan that places the reorder unit in a gap of its own, between the
even reorder SRAM (MY, pins east) and the odd one (R0, pins west), was
reviewed from the floorplan stage's output and the RTL, before placement. The
gap widths, SRAM places and pin places are those that the floorplan stage
prints. The net counts below assign every cell to the gap of its unit, take
tile pins from the tile's abstract and SRAM and die pins from their placed
shapes, and count the nets with terminals on both sides of a line through the
middle of each reorder SRAM. The pass-through bus runs over the tile rows and
is left out. The earlier floorplan is counted the same way, with the reorder
unit in ``centre_west`` (175.19 to 216.12 um), the even SRAM's pins at
x 221.09 um and the odd SRAM's at x 254.51 um. Wire delays are estimates at SS
from the platform's M6 figures (11.9 ohm and 0.176 fF per um) and a
``BUFx4`` LVT cell (26 ps, 1.29 ps per fF), about 60 ps per 100 um of
buffered wire.

.. list-table:: Nets across each reorder SRAM
   :header-rows: 1

   * - bus
     - before, even
     - before, odd
     - after, even
     - after, odd
   * - parameter store: write data to macros 2 and 3, records to the
       distributors and tiles
     - 559
     - 559
     - 559
     - 559
   * - statistics column registers to the statistics unit
     - 238
     - 238
     - 238
     - 238
   * - feeder to the tiles
     - 234
     - 208
     - 234
     - 160
   * - statistics to the broadcast registers, and broadcast to the tiles
     - 102
     - 102
     - 102
     - 102
   * - normalized data and handshake to the gathers
     - 174
     - 136
     - 68
     - 136
   * - reorder SRAM data, address and enables
     - 266
     - 266
     - 0
     - 0
   * - partial sums of tiles 1 and 5 to their column registers
     - 0
     - 0
     - 118
     - 0
   * - activation and weight stream pins to the feeder and parameter store
     - about 27
     - 0
     - 145
     - 0
   * - output stream
     - 124
     - 37
     - 2
     - 11
   * - all nets (with ring, staging, control and the unstitched scan ports)
     - about 1,808
     - 1,629
     - 1,596
     - 1,289
   * - of which no terminal is a tile or die pin
     - 870
     - 870
     - 608
     - 604

Over each SRAM, M6 has 1,312 tracks (84 um at 0.064 um), less about 40 in
the twelve rows of supply stacks, and the two 6.5 um bands add about 200 M6
and 270 M4 tracks. The scan chains are stitched at placement and are not in
these counts (see C7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C4
     - The 580 stream pins (74.2 um at two M7 tracks) stay centred over a
       ``centre_west`` gap that is now 16.04 um wide, so 455 of them (78%)
       lie outside it, against 260 (45%) over the 40.93 um gap. 123 come
       down west of staging bank 5's middle (25 before) and 145 cross the
       even reorder SRAM's middle to reach the feeder (about 27 before).
       This is the region, x 130 to 270 um over the column 1 banks and the
       even reorder SRAM, where the one-gap trial of the seventh top's
       record found its overflow, and the pattern that the second top's
       stream pins showed.
     - moderate
     - Place the stream pins one M7 track apart (37.1 um, 10.5 um beyond
       each side of the gap), or size ``centre_west`` to the stream row.
     - Global-route overflow and congestion map of the next top over x 130
       to 230 um.
   * - C5
     - The partial-sum pins of tiles 1 and 5 lie at x 203.1 to 215.9 um,
       over the even SRAM's east end, its pin-access strip and the reorder
       gap. Their column registers stay in ``centre_west`` (x 175.19 to
       191.23 um), so 118 partial-sum nets now cross the even SRAM, which
       they did not before.
     - moderate
     - Put ``u_stats/g_column[1].`` and ``u_stats/g_column[5].`` (50.2 um2)
       in the reorder gap. The partial sums then drop straight into it, and
       the registers' outputs to the statistics unit cross the odd SRAM
       only, about 237 nets fewer across the even SRAM.
     - The floorplan stage's gap report and the next global route.
   * - C6
     - The top's worst setup path runs from the reorder unit's
       ``held_words`` and gather ``beat`` registers through the
       combinational ``empty`` output into the core control's ``idle`` and
       ``apply``, and on to the distributors' record pointers. The seventh
       and eighth tops missed it by 96.5 and 53.9 ps. With the reorder unit
       in its own gap, the path crosses the even SRAM and its strip
       (21.7 um) by construction, 21.7 to 62.6 um from gap to gap, about 13
       to 38 ps. It comes out shorter than the eighth top's route (81 to
       106 um to distributor 1, against 128 um from ``centre_east``), but it
       still crosses the spine.
     - moderate
     - Register ``empty`` in the reorder unit. An apply then comes one
       cycle later. Since the reorder unit cannot fill again while no run is
       in flight, the registered flag is never late in the unsafe direction.
     - Placed and routed setup at SS, and ``test=layer_change``.
   * - C7
     - The top chains cut the 8,289 scan flops into eight strips by x and
       run each strip row by row. By gap the flops are: configuration 92,
       distributors 4 x 97, column gaps 3 x 118, pass-through stages
       2 x 513, ``centre_west`` 1,451, reorder 2,561, ``centre_east`` 2,417.
       Strip 2 then takes the last 296 flops of ``centre_west`` and the
       first 740 of the reorder gap, and strip 4 the last 784 of the
       reorder gap and the first 252 of ``centre_east``. Each crosses its
       SRAM once in every row that holds flops on both sides, about 180
       and 160 times (an estimate from even spreading over 354 rows),
       which is 12 to 14% of the M6 tracks over an SRAM. Before the change
       strip 4 crossed the whole pair about 160 times.
     - moderate
     - Order each strip gap by gap, with a serpentine inside each gap, so
       that a chain crosses an SRAM at most once.
     - The placement stage's chain report, and ``make scan-shift-top``.
   * - C8
     - The two gates that close the output stream during a core reset
       (``_097_`` on ``out_ready``, ``_098_`` on ``out_valid``) are top-level
       cells, match no prefix and stay in ``centre_west``. The skid buffer
       is now in the reorder gap and the pins at x 228.2 to 253.1 um, so
       both nets cross the even SRAM twice, 43 to 125 um more wire, about 26
       to 75 ps, within the 534.5 ps that the 375 ps output budget leaves.
     - minor
     - Move both gates into ``dwln_reorder`` (or the skid buffer), so that
       they follow the reorder unit's prefix.
     - Port timing on the placed top.
   * - C9
     - The placement stage still shares cells between ``centre_west`` and
       ``centre_east`` by nearness. The two gaps are now 68.3 um apart, the
       midpoint (x 225.4 um) lies in the reorder gap, and every cell passed
       across adds a crossing of both reorder SRAMs to its nets. The reason
       given for the sharing, reorder cells at the odd SRAM's pins, no
       longer applies.
     - minor
     - Keep every centre cell in its own gap, or share only the cells of a
       gap that overflows its 62% share.
     - The placement stage's gap report.

The rest works out. Each reorder SRAM's pins face the reorder gap, which
holds the only logic that drives them, and no signal net crosses a reorder
SRAM to reach its pins (the clock excepted), against 266 nets that crossed
both SRAMs before and dropped to M4 at a pin edge among the crossing buses.
The other twelve SRAMs keep their places and pin edges. The nets that cross
an SRAM and have no tile or die pin, which cannot move to the tile rows, fall
from 870 to 608 and 604, against about 1,470 M6 tracks over an SRAM with its
bands. The nets that cross the pair still pass over both strips on M6, but
none of them ends at a reorder SRAM. The normalized data of tiles 1 and 5
(pins at x 226.4 to 233.1 um) now drop straight into the reorder gap, where
they used to cross the even SRAM's pin edge. The farthest gather input is
tile 3 or 7, about 234 um across and at most 97 um down, roughly 200 ps at
SS, against 442 ps (the tile's 470 ps output budget less the 28 ps
uncertainty). That was about 256 um across before, and ``norm_ready`` goes
back over the same distances. The ready logic reads all eight gathers inside
a gap of 24.89 by 97 um, at most about 122 um of wire (about 75 ps). In the
one-gap trial, where the gathers shared one wide gap with the other centre
units, this logic placed at -65.8 ps. The
reorder gap holds 1,462 um2 of cells in 2,414 um2 of rows (60.6%), below the
placement stage's 62% share. The one-gap trial failed because the even
reorder SRAM and the column 1 banks stood between all of the centre logic
and everything west of it, and because 3 um gaps needed the wider
legalization reach. This floorplan keeps the feeder, the parameter store and
the core control west of both reorder SRAMs and adds no 3 um gap, so it
does not repeat either cause. Only C4 and C5 bring the trial's pattern back,
on a smaller scale. None of the findings says that the floorplan should not
be built. C4 and C5 are best fixed before the next global route, since they
set the track demand at the even SRAM.

Of these findings, C5 was taken before the ninth top was built: column 1's
statistics registers stand in the reorder gap. For C6, the core control
moved into the reorder gap as well, so that the path through ``empty`` stays
inside one gap. Registering ``empty`` would change the RTL after its freeze
and was not done. C7 was taken as well: each scan strip now
serpentines between two SRAMs at a time. C8 and C9 were left as they were.

C4 was tried to the global route and not taken. With the stream pins on every
M7 track (37.1 um), the ninth top's second pass overflowed by 1,776 tracks
against 839 with the pins two tracks apart, and the horizontal overflow moved
from the spine at x 130 to 200 um onto M6 over tile 1, at y 210 to 254 um
(run record "Ninth routed top").

Findings on the centre floorplan
--------------------------------

The floorplan that puts the eighth top's ``centre_west`` contents, the
reorder unit included, in one 40.50 um gap between the two reorder SRAMs
(the even one MY with its pins east, the odd one R0 with its pins west) was
reviewed from the floorplan stage's output and the RTL, before placement and
routing. The SRAM, gap and pin places are those that the floorplan stage
prints: the even SRAM at x 175.51 to 192.23 um, ``centre_west`` at 197.25 to
237.75 um, the odd SRAM at 242.78 to 259.50 um and ``centre_east`` from
259.50 um. The nets are counted as in "Findings on the reorder floorplan",
from the placed database, with every cell in the gap of its unit and the
eighth and ninth tops rebuilt from their recorded gap and SRAM places. The
first three columns count the nets across a line through the middle of each
SRAM. The last three take the worst line at any gcell edge across the SRAM's
column, its pin-access strip included. This count gives about 1,808 for the
eighth top's even SRAM, where the track budget measured 1,777 tracks needed,
but it overstates the strip lines (2,085 there), so it serves to compare
floorplans and not to predict overflow.

.. list-table:: Nets across each SRAM, eighth, ninth and centre floorplans
   :header-rows: 1

   * - column
     - middle, eighth
     - middle, ninth
     - middle, centre
     - worst line, eighth
     - worst line, ninth
     - worst line, centre
   * - staging bank 1
     - 1,397
     - 1,397
     - 1,398
     - 1,413
     - 1,469
     - 1,413
   * - staging bank 5
     - 1,440
     - 1,527
     - 1,413
     - 1,550
     - 1,638
     - 1,459
   * - even reorder SRAM
     - 1,807
     - 1,409
     - 1,361
     - 2,085
     - 1,607
     - 1,604
   * - odd reorder SRAM
     - 1,629
     - 1,289
     - 1,321
     - 1,694
     - 1,694
     - 1,814
   * - even SRAM, nets with no tile or die pin
     - 870
     - 516
     - 459
     -
     -
     -

In the track budget of doc/floorplan.rst the eighth top had 1,761 free tracks
on M2, M4 and M6 across the even reorder SRAM's column, 1,891 across staging
bank 5's and 1,897 across the odd SRAM's. By the middle counts, every column
is at or below the eighth top's demand except the odd SRAM, which gains 32
stream nets over the ninth top. The worst line across the odd SRAM's column
rises by 120 nets, which is the gap's east edge, where the stream nets from
east of the gap meet the nets that drop to the odd SRAM's pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C10
     - The 580 stream pins stand at x 180.37 to 255.12 um, so 132 lie west
       of ``centre_west`` and 131 east of it (45%, as on the eighth top).
       The gap's two edges are both reorder pin edges, so every pin outside
       it comes down over a reorder SRAM or its strip and reaches the
       feeder or the weight load across that SRAM's pin edge, up to 16.9 um
       on the west side and 17.4 um on the east. All 64 ``wgt_data`` pins
       and the four handshakes are in the east group, over the odd SRAM.
       Each pin edge then takes about 130 stream nets among the 266 nets
       that drop to its SRAM's pins on M4. The eighth top's detailed-route
       violations sat at the even SRAM's pin edge with about 130 stream
       nets and 404 reorder nets, of which 138 passed through. The worst
       line across the odd SRAM's column rises from 1,694 to 1,814 nets.
     - moderate
     - None in this floorplan, since the gap cannot widen to the 74.2 um
       row inside this die, and pins on every track moved the overflow onto
       tile 1 (run record "Ninth routed top"). Read the trial's guides for
       the stream nets at x 192.2 to 197.3 um and 237.8 to 242.8 um before
       the detailed route.
     - Global-route overflow map over both reorder strips, and the detailed
       route's violations at the two reorder pin edges.
   * - C11
     - Tiles 1 and 5 have their ``stage_rdata`` pins at x 176.89 to
       202.96 um. These were over ``centre_west`` on the eighth top and now
       lie over the even SRAM and its strip, so 188 staging nets (94 of
       staging bank 1 and 94 of staging bank 5) cross the even SRAM's
       middle, against 0 on the eighth top and 50 on the ninth. They can
       only run on M6 or in the even SRAM's 6.5 um bands, where M2 and M4
       have about 240 and 190 free tracks, instead of in a gap's rows.
       Staging bank 5's pin strip (x 170.49 to 175.51 um) now faces the back
       of the even SRAM. It is the only staging bank whose strip has no gap
       beside it, so its 266 nets have only the strip's M5 and M7 tracks and
       M5 and M7 over the two SRAMs. The floorplan record gives about
       10.2 um of strip for a bank's nets where M7 over the SRAM is not used.
       Tile 1's ``stage_rdata`` was among the nets named most in the ninth
       top's overflow at x 130 to 200 um.
     - moderate
     - None in the floorplan, since the tile's staging pins are fixed by its
       abstract. If the bands overflow at x 175 to 197 um, give staging
       bank 5's strip the width of a 3 um gap as well.
     - Global-route overflow on M2 and M4 in the even SRAM's bands, and on
       M5 and M7 in staging bank 5's strip.
   * - C12
     - The eighth top's worst setup path at its final stage (-53.9 ps at SS)
       runs from ``u_reorder/held_words[0]`` through the core control into
       ``u_param_store/u_distributor_1/south_record[5]``. With the gap moved
       22 um east, the core control lies 65.2 to 108.7 um from distributor 1
       (43.2 to 87.1 um on the eighth top), about 13 ps more wire at SS
       on a path that already misses. The path now crosses the even reorder
       SRAM and both column 1 banks, as it did from the ninth top's reorder
       gap.
     - moderate
     - Register ``empty`` (C6), which is the only fix that takes the path out
       of the cycle. The RTL is frozen, so it waits for a change of RTL.
     - Setup at SS on the global routes and at the final stage.

The rest works out. Both reorder SRAMs face ``centre_west``, which holds the
only logic that drives them, so no net crosses a reorder SRAM to reach its
pins, and no reorder net passes through the other SRAM's pin edge (138 did
on the eighth top). The other twelve SRAMs keep their pin edges, and staging
bank 5 still faces its own tile's pins. The reorder unit and the core control
share one gap, as on the eighth top. The partial-sum pins of tiles 1 and 5
(x 203.39 to 215.92 um) drop straight into the gap that holds their column
registers. The output pins at x 228.18 to 253.1 um lie at most 15.4 um east
of the gap and about 85 um below it, and the output nets across the even SRAM
fall from 124 to 0, with 11 across the odd one. The two reset gates of C8
now share the gap with the skid buffer. The farthest gather input is tile 3
or 7 (``norm_data`` at x 468.97 to 475.31 um), 231 to 238 um across and at
most 97 um down, about 200 ps at SS against 442 ps, as on the ninth top and
about 22 um shorter than on the eighth. The feeder reaches tiles 0 and 4
(``feed_data`` at x 1.88 to 13.16 um) 184 to 195 um away, 22 um farther than
on the eighth top (about 13 ps), and tiles 3 and 7 22 um nearer. The flat
timing's worst path, ``u_core_control/cfg_groups[2]`` into tile 7, gets
21.6 um shorter (237.8 against 259.4 um to the pin at x 475.5 um). The
ninth top's worst paths after the tree, the feeder's ``feed_data``
registers behind the stream inputs, see the stream pins' horizontal travel
fall from about 30 um to 17.4 um. ``centre_west`` holds 2,403.1 um2 of cells
in 3,931.4 um2 of rows (61.1%), under the placement stage's 62% share.

The seventh top's one-gap trial failed because the even reorder SRAM and the
column 1 banks stood between all of the centre logic and everything west of
it, and because 3 um gaps needed the wider legalization reach. This
floorplan brings back the first geometry for ``centre_west``: x 132.03 to
197.25 um is now one run of three SRAM columns with no gap, where the eighth
top had two (to 175.19 um). It does not bring back the demand, because the
statistics unit stays east of the pair. The nets across staging banks 1 and
5 and the even SRAM (1,398, 1,413 and 1,361) are at or below the eighth
top's, and the nets that have no tile or die pin across the even SRAM fall
from 870 to 459. It adds no 3 um gap and leaves no gap without cells. Against
the ninth top, 263 stream pins lie outside ``centre_west`` instead of 455,
and the column 1 banks return to the eighth top's counts (1,413 across
staging bank 5, against 1,527), so the ninth top's overflow at x 130 to
200 um loses its stream nets. What it keeps is tile 1's ``stage_rdata``
(C11), and the stream nets move onto the two reorder pin edges (C10). None
of the findings says that the change should not be built as it is. C10 and
C11 are the ones to read in the trial's global route.

The centre floorplan was then built to the global route, where it gave 674
tracks of overflow, against 839 for the ninth top and 2,489 for the eighth
(run record "Ninth routed top"). C10, C11 and C12 were left for its detailed
route to decide.
