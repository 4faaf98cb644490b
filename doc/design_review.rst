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
     - Each ready is its register ANDed with the synchronized reset. Each
       reset must stay low for at least two edges of its clock, because a
       core reset sampled at one edge leaves ``act_ready`` at 1 one cycle
       into the reset window.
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
