First whole sign-off run of the top
===================================

``signoff run signoff/dwln_top.toml -j 8`` (``make signoff-top``), started on
2026-12-23 at 06:57 on the top routed by the flow of 647d00d
(``runs/top-route-second.rst``): final database of 06:50, GDS of 06:53, the
tile's views and its passing run (``runs/tile-signoff-fourth.rst``). It was
run without ``--record``, so ``runs/signoff.csv`` keeps the tile's figures
alone; the excerpts below are the command's own lines.

Two starts before it were stopped within two minutes: the first because the
pending list still held the rows of the unrouted top, each of which the
command failed as "nothing fails under the pending row"; the second on the
structure check, for the 69 lockup latches and the 64 reserved activation
bits (interface, activation stream), which now have ``[[allow]]`` entries with
their reasons in ``signoff/dwln_top.toml``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dwln_top (not signed off): 20 passed; failed: equiv, rtl, crossings, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 35 min 7 s on 8 jobs; mutants (27 min) and drc (35 min, 255
of the die's 1,274 windows) were the longest checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock
     - PASS
     -
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - design
     - PASS
     -
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - bench
     - PASS
     -
   * - placement
     - PASS
     -
   * - size
     - PASS
     -
   * - structure
     - PASS
     -
   * - grid
     - PASS
     -
   * - crossings
     - FAIL
     - 5 unlisted crossings: lockup latches (cfg_clk) into tile 0 scan_in (clk)
   * - coverage
     - PASS
     -
   * - parasitics
     - PASS
     -
   * - electrical
     - FAIL
     - slew 1,705 pins over at SS (worst 950.6 ps); capacitance 22 pins
   * - slack
     - FAIL
     - setup -340.9 ps (SS); hold -129.2 ps (SS), -110.6 ps (FF), -283.5 ps (shift, SS)
   * - corners
     - PASS
     -
   * - macros
     - PASS
     -
   * - equiv
     - FAIL
     - 64 tile scan_in pins differ from the synthesized netlist
   * - power
     - PASS
     -
   * - gatesim
     - PASS
     -
   * - ir
     - PASS
     -
   * - lvs
     - FAIL
     - 360 shorts
   * - rtl
     - FAIL
     - 21 registers of u_stats.u_rsqrt differ; the 64 tile scan_in pins
   * - clocks
     - FAIL
     - port skew 170.4 ps at SS (at most 46.9); clock slew 157.2 ps at TT
   * - constrained
     - PASS
     -
   * - exceptions
     - PASS
     -
   * - sdc
     - PASS
     -
   * - routing
     - FAIL
     - 36 of 40 rule items fail (19,582 markers)
   * - mutants
     - PASS
     -
   * - drc
     - FAIL
     - 17 of 20 rule items fail, in 255 of 1,274 windows
   * - levels
     - PASS
     -
   * - goals
     - PASS
     -
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - ERROR
     - runs/signoff.csv had no row for the top

Excerpts
--------

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 122 s
           fail unlisted/func: 5 crossings with no [[crossing]] entry: scan_lockup_0_tile (cfg_clk) to g_tile[0].u_tile.scan_in[0] (clk), scan_lockup_1_tile (cfg_clk) to g_tile[0].u_tile.scan_in[1] (clk), scan_lockup_2_tile (cfg_clk) to g_tile[0].u_tile.scan_in[2 ...
   FAIL  electrical   0 of 13 items passed, 192 s
           fail slew/func/SS: 1705 pins over; worst u_param_store/_0789_/A 0.9506 ns (at most 0.32), u_feeder/skid_data[153]$_DFF_P_/SI 0.9451 ns (at most 0.32)
           fail capacitance/func/SS: 22 pins over; worst _100_/Y 217.7 fF (at most 184.3), hold5371/Y 49.67 fF (at most 23.04)
           fail slew/func/TT: 418 pins over; worst u_pass_stage2/out_data[263]$_DFF_P_/D 0.8852 ns (at most 0.32), u_pass_stage2/out_data[265]$_DFF_P_/D 0.8604 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 194 s
           fail setup/func/SS: -0.34094 ns (at least 0), u_param_store/beat_data[15]$_DFF_P_/QN to u_param_store/u_param_ram_3/u_macro/wd_in[207]; 215 of 21719 endpoints miss, by 21.18 ns in all
           fail hold/func/SS: -0.1292 ns (at least 0), act_data[50] to u_feeder/feed_data[50]$_DFFE_PP_/D; 720 of 21703 endpoints miss, by 19.03 ns in all
           fail hold/func/TT: -0.11877 ns (at least 0), act_data[50] to u_feeder/feed_data[50]$_DFFE_PP_/D; 927 of 21703 endpoints miss, by 19.94 ns in all
   FAIL  equiv        5 of 6 items passed, 421 s
           fail macros: 64 of 5058 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], g_tile[7].u_tile/scan_in[1], g_tile[7].u_tile/scan_in[2], g_tile[7].u_tile/scan_in[3], g_tile[7].u_tile/scan_in[4] and 59 more
   FAIL  lvs          6 of 7 items passed, 670 s
           fail shorts: 360 shorts: VDD to VSS to act_data[103] to act_data[160], act_data[109] to clknet_leaf_68_clk_regs, act_data[115] to net3247 to u_feeder/_2726_, act_data[14] to act_data[68] to net3654, act_data[16] to u_feeder/_0801_ to u_feeder/_2268_ to ...
   FAIL  rtl          4 of 6 items passed, 982 s
           fail registers: 21 of 8418 registers' next states differ from the RTL: u_stats.u_rsqrt.exponent[1], u_stats.u_rsqrt.exponent[2], u_stats.u_rsqrt.exponent[3], u_stats.u_rsqrt.exponent[4], u_stats.u_rsqrt.u_newton.newton_operand[11] and 16 more
           fail macros: 64 of 5058 macro inputs differ from the RTL: g_tile[7].u_tile/scan_in[0], g_tile[7].u_tile/scan_in[1], g_tile[7].u_tile/scan_in[2], g_tile[7].u_tile/scan_in[3], g_tile[7].u_tile/scan_in[4] and 59 more
   FAIL  clocks       11 of 16 items passed, 1066 s
           fail port_skew/func/SS/clk: 0.17039 ns (at most 0.046875), u_feeder/feed_data[37]$_DFFE_PP_/CLK at 0.7439, mean 0.5735; 879 of 2168 port registers over
           fail slew/func/TT: 157.22 ps (at most 60), u_config/ring_out_data[26]$_SDFF_PP0_/CLK; 63 of 8377 pins over
           fail port_skew/func/TT/clk: 0.14994 ns (at most 0.046875), u_feeder/feed_data[37]$_DFFE_PP_/CLK at 0.5861, mean 0.4361; 510 of 2168 port registers over
   FAIL  routing      4 of 40 items passed, 1136 s
           fail rules/Corner_Spacing/M2: 1 in /var/cache/veleta-build/signoff/dwln_top/routing/violations.txt: net2477 and u_reorder/g_tile[2].u_gather/gather[40] at 200.763 152.757 um
           fail rules/Cut_Short/V2: 139 in /var/cache/veleta-build/signoff/dwln_top/routing/violations.txt: act_data[17] and u_feeder/_3066_ at 176.301 163.269 um, act_data[299] and u_feeder/_2417_ at 185.985 175.113 um, clknet_0_u_reorder/g_tile[0].u_gather/word ...
           fail rules/Cut_Short/V3: 33 in /var/cache/veleta-build/signoff/dwln_top/routing/violations.txt: act_data[322] and u_reorder/word[58] at 197.361 148.572 um, clknet_3_4__leaf_u_reorder/g_tile[2].u_gather/gather_clk and u_reorder/_1343_ at 205.965 157.980 ...
   FAIL  drc          3 of 20 items passed, 2101 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (200.76, 152.76) in dwln_top; stock blocks have none
           fail rule/M3.W.1: 4 of 'Min. width of M3 : 18nm' at (201.33, 162.80) in dwln_top, (201.33, 162.80) in dwln_top, (188.37, 160.63) in dwln_top and 1 more; stock blocks have none
           fail rule/M4.AUX.3: 400 of 'M4 may not bend' at (186.20, 156.86) in dwln_top, (179.53, 157.13) in dwln_top, (179.63, 157.13) in dwln_top and 397 more; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_lanes=2 bench_run_interval_c96=672 bench_run_interval_c384=2688 bench_stats_loop_cycles=22 bench_passthrough_cycles_min=2 bench_passthrough_cycles_max=2 bench_cycles=16815 synth_cells=41672 die_area_um2=1.2243e+05 core_area_um2=1.2243e+05 cell_area_um2=7724 wire_length_um=1.3983e+06 power_mw=243.88 period_ns=0.9375 setup_slack_ns=-0.34094 hold_slack_ns=-0.28348 timed_endpoints=44810 exceptions=10 excepted_endpoints=108 max_delays_ns=0.9 run_interval_c96_share=0.93333 run_interval_c384_share=0.93333

What the misses come from
-------------------------

- routing, lvs, electrical: the detailed route stopped after five rounds
  with 19,582 violations, 16,956 of them in one patch of ``centre_west``
  (``runs/top_route_violations.png``), and no repair ran after routing
  (``TOP_ROUTE_REPAIR=0``).
- slack and clocks: the clock wires of the feeder's gated branches pass
  through that patch and took detours (the feeder's ``feed_data`` clock at
  743.9 ps at SS against a mean of 573.5 ps), and hold repair put HB4 cells at
  the parameter store's beat register, ahead of the 250 um wire to
  ``u_param_ram_3``. The shift-mode hold misses run between the configuration
  and core clock trees, whose insertion delays differ by about 350 ps.
- crossings: the last lockup latch of chains 0 to 4 follows the chain's
  configuration flops and takes cfg_clk, and drives tile 0's scan input,
  which the tile times on clk. A ``static`` entry for these scan-only paths
  was added to ``signoff/dwln_top.toml`` after the run; no run has read it.
- equiv and rtl, macros: the chains reach the tiles' scan inputs through
  lockup latches stitched after synthesis. The tile's scan multiplexers are
  inside its hardened view, so the top cannot see that the functional mode
  ignores those inputs; the tile's own run proves its functional outputs
  with ``scan_en = 0``.
- rtl, registers: 21 registers of ``u_stats.u_rsqrt`` differ from the RTL and
  ``rshift[4:0]`` has no partner, while equiv proves the final netlist equal
  to the synthesized one and gatesim passes the bench on it. The cause is not
  found; the next step is an ``--only rtl`` run on the synthesized netlist.

Second run, with the record
---------------------------

The same command with ``--record`` ran from 07:34 on the same database and
views, after the pending rows of ``signoff/pending`` and the static
``[[crossing]]`` entry for the lockup latches were in place (commit e83cc3d),
in 31 min 52 s on 8 jobs:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 80 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dwln_top (not signed off): 21 passed; open: equiv, rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss of the first run but crossings and record now stands open under
its pending row with the same figures; the crossing entry holds, and
``runs/signoff.csv`` has the top's figures (setup -0.341 ns, hold -0.283 ns,
cell area 7,724 um2, wire 1,398,310 um, power 243.9 mW at TT with the tiles'
own runs and the SRAMs' stated power). The mutant run's survivors were the
same five as in the first run.
