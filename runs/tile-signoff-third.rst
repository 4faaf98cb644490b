Third whole sign-off run of the tile
====================================

The tile was rebuilt from synthesis on 2026-12-22 with the flow of commit
adbc91f through routing and of commit 6b02e8e for the final stage and the
views, and put through a whole ``signoff run`` of ``signoff/dwln_tile.toml``
(4 jobs, about 14 minutes, started 18:40, with ``--record``). The final
stage and the views were then written again with the annotated extraction
(the layout and GDS are unchanged), and a second whole run at 20:09 with the
pending rows of this record ended ``SIGNOFF OPEN``: 25 checks pass, record
among them, and slack and electrical stay open.

What changed in the flow
------------------------

Shift-mode timing in the flow. The flow read the shift constraints on top of
the functional ones. ``read_sdc`` adds to what is already read, so scan_en
kept a case value, and with SE held at 1 OpenSTA passes no clock edge through
an ASAP7 clock gate: every gated register went untimed in shift mode,
among them the 128 staging read bits that sign-off found at -37.3 ps in the
second run. The flow now lifts the functional case analysis, reads a copy of
the shift SDC without its case analysis on scan_en, and declares paths from
scan_en false, since both modes that sign-off times hold it constant.

Delay cells for hold. The platform's dont-use list bars every ``*xp*`` cell,
the HB delay cells among them. Once shift mode was timed, the clock-tree stage
inserted 1,252 functional and 512 shift hold buffers (four on each staging
read bit), and the routing stage's global route after repair then failed
(GRT-0232 in its incremental form, GRT-0116 in a full route). With
HB1xp67 to HB4xp67 free for hold repair, the clock-tree stage mended 794
functional and 128 shift endpoints with 8 and 128 cells, and the routing
stage 460 and 3 endpoints with 441 and 3. The tile routed with no router
markers.

Extraction that the timer sees. ``extract_parasitics`` fills the database's
RC network but annotates nothing in the timer. The flow's final timing, the
tile's timing views and the clock report had timed routed wires as if they
had neither resistance nor capacitance. With the SPEF written and read back,
and the SDC read again after it, the flow's final hold report gives the same
-17.65 ps at FF on the same scan hop as sign-off, and the SS view's clock
tree path is 191.8 to 259.2 ps where the unannotated view gave 131.6 to
167.5 ps; sign-off reads a mean clock arrival of 246.0 ps at SS. The views
of the second run, which the top's clock tree used, were wrong by that much.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - checks passed
     - 24
     - 25 with record (SIGNOFF OPEN)
   * - setup slack, SS
     - +2.8 ps
     - +24.8 ps
   * - hold, shift, SS (staging read bits)
     - -37.3 ps
     - met
   * - hold, worst
     - -37.3 ps (shift, SS)
     - -17.6 ps at FF, -7.5 ps at TT, both modes, on 2 to 3 scan hops in
       lane 0's result register
   * - slew misses, SS
     - 41 (worst 357.9 ps)
     - 46 (worst 364.8 ps)
   * - router markers
     - 0
     - 0
   * - power
     - 11.4 mW
     - 11.38 mW
   * - mean clock arrival at SS, skew
     - not read
     - 246.0 ps, 49.4 ps

Lines from the report::

    OPEN  electrical   fail slew/func/SS: 46 pins over; worst u_normalizer/_07753_/B 0.3648 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.017649 ns (at least 0), g_lane[0].u_lane/result_word[99]$_DFF_P_/QN
                       to g_lane[0].u_lane/result_word[73]$_DFF_P_/SI; 3 of 14899 endpoints miss

Every slew miss lies on one net, ``u_normalizer/net1585``: a BUFx5 that the
placement stage's repair put on 99 loads (73 fF at SS). The global routes put
it under the routing stage's 30% slew margin; the extracted wires do not. The
hold misses are scan hops where the capture register sits on a slow leaf of
lane 0's gated result clock (86.8 ps for its last buffer at SS).

A routing run that did not converge
-----------------------------------

A routing stage with a fanout limit of 32 for repair and a hold margin of
25 ps (instead of 10) was tried next on the same clock-tree database. Hold
repair reported 7,857 endpoints under the margin, 37 cells and +11.4% of
area, and the full global route after the repair was still disabling the
clock nets' non-default rules one net at a time 25 minutes in. It was
stopped, and ``flow/tile/route.tcl`` stays as it was for this
run. The slew net and the scan hops go to the ECO stage, which is not yet
part of the hand-off.

Own checks on this routed tile
------------------------------

``make own-tile`` and ``make scan-shift`` on the final database and netlist
of this run (20:10 to 20:23):

.. code-block:: text

   slice_report: tile dwln_tile 3108 flops, 0 missing, 0 beyond 1.0 um
   slvt_share: 5276 of 37467 cells are SLVT, 14.1%, limit 35%
   clock_report: insertion delay: 240.7 to 296.0 ps, mean 266.3 ps        (SS)
   clock_report: every register within 29.6 ps of the mean (bound 46.9 ps)
   clock_report: insertion delay: 146.2 to 201.4 ps, mean 165.1 ps        (FF)
   clock_report: every register within 36.2 ps of the mean (bound 46.9 ps)
   scan_shift: PASS: 8 chains, 7408 flops, longest 926

The clock report reads the clock pin's latest arrival with the SDC's BUFx4
driver on the clock port, so its SS mean lies above sign-off's mean arrival
(246.0 ps), which takes each register midway between early and late.

``runs/tile_routed.png`` is this run's GDS drawn with every layer by ``make
tile-routed-picture`` (``flow/common/gds_png.py``); it is generated, and
committed with its generator.
