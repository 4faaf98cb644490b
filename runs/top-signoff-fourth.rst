Whole sign-off runs of the fourth routed top and of the rebuilt tile
===================================================================

On 2026-12-24, ``make signoff JOBS=8`` was run in the checkout of commit 3bf304d, on the build
folder that the fourth routed top had left (``runs/top-route-fourth.rst``). Every stage's input
hashes matched, so no stage of either level ran again: make went from the function checks to the
sign-off runs of both levels and then to the project's own checks, and ended with an error, since
the top's run and two own checks failed (below). This is the first time that ``make signoff`` has
run to its end, on a build folder that it had itself filled from an empty one the day before.

Function checks
---------------

Model self-test 7 of 7; ``--only lock,design,bench`` PASS (lock 2, design 14, bench 13 items);
``--only mutants`` PASS with the four survivors of ``signoff/pending``; ``--only coverage`` PASS.

Tile
----

``signoff run signoff/dwln_tile.toml -j 8``: SIGNOFF PASS, 27 checks, its ``record`` check among
them (21 of 21 figures within 2% of ``runs/signoff.csv``).

Top
---

``signoff run signoff/dwln_top.toml -j 8``, about 35 minutes: SIGNOFF FAIL, 22 checks passed;
failed: constrained and record; open on their pending rows: routing, drc, lvs, slack, clocks and
electrical. The rows still carried the third routed top's figures. Against the third routed top's
whole run (``runs/top-route-third.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - fourth routed top
     - third routed top
   * - rtl, equiv
     - pass (7 and 6 items)
     - rtl open (12 registers of the Newton step), equiv pass
   * - routing
     - 33 of 37 items fail, 921 router markers; 229 shorts, the most on M6 (165) beside the
       supply's via pads over the reorder SRAMs and at the staging banks' edges
     - 31 of 35 fail, 1,510 markers, 295 shorted nets
   * - drc
     - 11 of 14 rule items fail, 179 markers (M6.S.1 64, M6.AUX.3 48, M4.S.2 14, V5.S.1-2-3 12,
       V6.S.1-2-3 9)
     - 12 of 15 fail
   * - lvs
     - 75 shorts
     - 97 shorts
   * - slack
     - setup -84.6 ps at SS (``u_reorder/norm_ready[2]`` to ``held_words[5]``, 18 endpoints),
       ``act_ready`` -56.6 ps; hold -39.2 ps at SS and -26.9 ps at TT (``pt_in_data[153]`` into
       the first stage), -29.4 ps at FF (a reorder gather's scan input, 722 endpoints), -341.6 ps
       in shift (``u_config/snapshot_request`` into ``u_core_control``'s synchronizer)
     - setup -33.4 ps; hold -79.8 ps at SS, -60.6 ps at FF, -282.7 ps in shift
   * - clocks
     - port skew 88.1 ps at SS (``u_core_reset_sync`` 88 ps behind the mean, and 98 registers of
       the first pass-through stage ahead of it), 76.4 ps at TT, 70.0 ps at FF; clock slew
       215.3 ps at TT at ``scan_lockup_0_tile/CLK``, 6 pins
     - port skew 72.5 ps; clock slew 154.4 ps, 2 pins
   * - electrical
     - 959 slew pins at SS (worst 801.4 ps at ``u_pass_stage2/out_data[199]``'s D), 7
       capacitance pins (217.5 fF of 184.3)
     - 1,130 slew pins (951.5 ps), 7 capacitance pins
   * - constrained
     - fail: "cfg_clk to clk: no bound on the paths to g_tile[0].u_tile/scan_in[0]"
     - pass
   * - record
     - fail: cell area 7,832.6 um2 (7,641.9 recorded), 156 excepted endpoints (92), 11
       exceptions (10), hold -341.6 ps (-282.7), setup -84.6 ps (-33.4)
     - pass

The constrained failure comes from commit 186a2c6, which dropped the setup check through the
tiles' scan inputs in functional mode: that also removed the 900 ps bound of chain 0's crossing
from its lockup latch on ``cfg_clk`` into tile 0's scan input on ``clk``, and sign-off wants every
crossing bounded. Commit ae0f3f3 drops the setup check only for paths launched on ``clk``. The
record failure follows from the changed design; ``runs/signoff.csv`` is rewritten after a whole
run of the top that is to stand (``scripts/record_figures.py``).

Figures of the run: IR drop 1.41% (limit 1.7), power 245.7 mW at TT (215.5 mW of it the SRAMs'
estimate), wire 1,421,221 um, 768,386 vias.

The pending rows were not rewritten to these figures: the fifth routed top
(``runs/top-route-fifth.rst``) changes every one of them.

Own checks
----------

- ``make xcheck``, ``make scan-shift`` (tile) and ``make scan-shift-top``: pass. The top's shift
  simulation flushed all 8 chains (67,553 flops, longest 8,445) with no mismatch.
- ``make flat-timing``: fail at both corners. SS: setup -153.7 ps (``column_stat_valid`` into
  tile 7's ``u_stat_table/arrived``, 54 endpoints), hold -49.9 ps (tile 0's ``psum_sq`` into the
  statistics column); FF: setup met, hold failing; at both, ``check_setup`` finds the two reset
  ports without an input delay. The staging bank of tile 2 leads its read register by 153.4 ps at
  SS (60 to 150 planned).
- ``make own-tile``: pass (bit slices 0 beyond 1 um, SLVT 14.0%, registers within 29.2 ps and 35.8
  ps of the mean at SS and FF).
- ``make own-top``: SLVT 14.1% pass; the clock report fails, a register 303.5 ps from the mean at
  SS (skew 399.4 ps with the tiles' clock pins among the registers, ``u_core_reset_sync`` latest).
