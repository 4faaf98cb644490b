Top after 21 route rounds: finer ECO passes and its sign-off
=============================================================

The top rebuilt with 21 detailed-route rounds and the spacing ECO
(``runs/top-route-spacing.rst``) read setup -54.5 ps at SS (TNS -235.1 ps) in
the final stage's own timing, where the top before it had read -53.2 ps; hold
at FF was -14.7 ps on both. Every figure up to round 12 had repeated the
earlier top and the spacing ECO moves no signal wire, so the difference comes
from route rounds 12 to 20 and from the ECO stage's swaps on those wires. This
record gives the ECO stage's new passes (commits ceb0f99 and ffedbf1) and the
whole sign-off run, the hand-off views and the own checks on the top that the
flow now builds. The stages from floorplan to detailed route
were not run again: the ECO, spacing, final and GDS stages ran on the route
stage's database of 2026-12-27, on 8 threads.

Worst paths after the ECO stage
-------------------------------

The final stage's path report on the top of ``runs/top-route-spacing.rst``
had six records of distributor 1 failing at SS, the worst
``south_record[0]`` at -54.5 ps from ``u_core_control/cfg_groups[0]``. Every
cell on that path was already SLVT, the data path's worst stage an AO21x1
driving 20.6 fF (163.4 ps). The launching register is clocked at 613.8 ps and
the capturing one at 590.6 ps; below the common buffer ``clkbuf_1_0_1``, the
launching branch still held three LVT buffers (``clkbuf_2_0_0``,
``clkbuf_2_0_1``, ``clkbuf_4_3_0``) and the capturing branch only LVT
buffers. The slower flavor was no way out: the flow reads LVT and SLVT only.

Trials in a scratch OpenROAD session on the final database and its SPEF (no
file of the flow written):

- ``clkbuf_4_3_0`` as SLVT gains 0.45 ps (-54.1 ps). The ECO stage's clock
  passes keep a swap only for 0.5 ps or more, so they had undone it.
- The new worst path then runs from ``u_param_store/u_distributor_1/pending[0]``
  to the same record (-54.1 ps). It is that record's second path; the clock
  passes take their candidates from each endpoint's worst path only, so
  ``pending[0]``'s branch (``clkbuf_6_20__f``, ``clkbuf_leaf_76``, both LVT)
  had never been tried.
- With candidates from five paths an endpoint and a step of 0.1 ps, four
  swaps took setup to -47.3 ps with the worst hold slack of each corner and
  setup at FF unchanged. Hold at SS went from +8.0 to +2.6 ps, and the
  endpoints missing hold at FF (in the flow's timing) from 7 to 8.
- The stage's hold passes, run again after these, swapped three clock cells
  and took the endpoints missing hold at FF to 3, with setup unchanged.

Two whole sign-off runs were started on intermediate versions of the stage
and stopped once their timing checks had reported, each time because the
stage was changed again:

- fine passes alone: setup -47.3 ps at SS (7 endpoints), hold -14.7 ps at FF
  with 8 endpoints, and 99 pins over the slew limit at SS, 20 at TT and 17 at
  FF, one more at SS and at TT than the top before the rebuild (98, 19, 17);
  62 cells drive the pins at SS, 53 of them LVT with an SLVT twin of the same
  layout;
- with the second hold passes and a slew pass that kept a swap only when the
  count at SS fell (30 drivers): hold at FF with 3 endpoints, slew 53 pins at
  SS, 20 at TT and 17 at FF. A pin that stays over at SS may come under at TT,
  which the ECO session does not time; in a scratch TT session, 19 more
  drivers whose swap cut the pins' total excess at SS took TT to 17 pins.

ECO stage
---------

``flow/top/eco.tcl`` keeps its earlier steps as they were and adds three,
after its hold passes:

- fine setup passes: the clock cells on the launching branches of up to five
  paths to each of the 200 worst failing endpoints at SS take their SLVT twin
  if setup at SS gains 0.1 ps (or holds within 0.02 ps while the total gains
  1 ps) and neither corner's worst hold slack nor setup at FF falls below its
  value when the passes began (or below zero);
- a slew pass: the driver of each pin over its limit at SS takes its SLVT
  twin if the count of such pins does not rise and either falls or their
  total excess at SS falls by 0.5 ps, setup at SS holds within 0.02 ps, the
  worst hold slack of each corner keeps its floor and neither corner's total
  hold slack falls by more than 0.02 ps;
- the hold passes once more.

Every swap keeps the cell's layout, so no wire or place changes. The run
(``make top-final`` with the flow of commit ffedbf1: ECO, spacing ECO, final
and GDS stages):

.. code-block:: text

   eco: 20 clock cells swapped to the faster threshold voltage for hold
   eco: fine pass 1, 30 candidates, 2 clock cells swapped: setup -54.1 ps at SS (TNS -233.9 ps), hold 2.6 ps at SS and -14.7 ps at FF
   eco: fine pass 2, 32 candidates, 2 clock cells swapped: setup -47.3 ps at SS (TNS -212.9 ps), hold 2.6 ps at SS and -14.7 ps at FF
   eco: fine pass 3, 28 candidates, 0 clock cells swapped: setup -47.3 ps at SS (TNS -212.9 ps), hold 2.6 ps at SS and -14.7 ps at FF
   eco: 49 drivers swapped to the faster threshold voltage for slew: 53 pins over the limit at SS (99 before), 17 at FF
   eco: second hold pass 1, 3 clock cells swapped: setup -47.3 ps at SS (TNS -213.1 ps), hold 2.6 ps at SS and -14.7 ps at FF
   eco: 127 cells swapped to the faster threshold voltage; wrote build/top/eco_changes.tcl
   eco: 127 new masters of the same layout put in; no net routed again
   spacing: 14 M3 gaps under 18 nm before the edit
   spacing: 13 supply stacks taken out (52 shapes), 0 gaps left as they were
   spacing: 0 M3 gaps under 18 nm after the edit
   finish: func slow setup -47.3 ps (TNS -213.1 ps), hold 2.6 ps
   finish: func fast setup 50.8 ps (TNS 0.0 ps), hold -14.7 ps

The fine passes swapped ``clkbuf_4_3_0``, ``clkbuf_leaf_77``,
``clkbuf_leaf_76`` and ``clkbuf_6_20__f``; the second hold passes
``clkbuf_3_0__f`` and ``clkbuf_0`` of ``u_param_store/beat_clock`` and
``clkbuf_1_1_1``. The 49 drivers swapped for slew are the 30 and the 19 of
the trials above. The ECO stage took 33 minutes (its two sessions), most of it in the slew
pass's reports; the spacing, final and GDS stages 7 minutes.

``make spacing-top`` on the final GDS:

.. code-block:: text

   metal_spacing: M3: pass, no gap under 18 nm (7201659 shapes measured)

Whole sign-off run
------------------

``signoff run signoff/dwln_top.toml -j 6`` on the final databases (with the
tile's sign-off run of the same day, which passed again with every recorded
figure unchanged), 43 minutes, most of them in drc:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 53 pins over; worst u_param_store/u_distributor_3/_0941_/B 0.596 ns (at most 0.32)
         fail slew/func/TT: 17 pins over
         fail slew/func/FF: 17 pins over
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.047341 ns, u_core_control/cfg_groups[0]$_SDFFE_PN0P_/QN to u_param_store/u_distributor_1/south_record[0]$_SDFFE_PP0P_/D; 7 of 21616 endpoints miss, by 0.2131 ns in all
         fail hold/func/FF: -0.014661 ns, u_pass_stage1/out_data[22]$_DFF_P_/QN to u_pass_stage1/out_data[23]$_DFF_P_/SI; 3 of 21671 endpoints miss, by 0.01604 ns in all
   OPEN  lvs          6 of 7 items passed
         fail shorts: 3 shorts: VDD to clknet_leaf_17_u_feeder/main_clock to net2295 to u_reorder/_1349_, u_feeder/_1312_ to u_feeder/_2895_, u_feeder/_2936_ to u_feeder/_2957_
   PASS  ir           2 of 2 items passed
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.070202 ns (at most 0.046875), u_param_store/u_distributor_0/param_data[7]$_DFFE_PP_/CLK at 0.6339, mean 0.5637; 1 of 2170 port registers over
   OPEN  routing      4 of 16 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (203.48, 168.22) in dwln_top, (203.58, 168.22) in dwln_top
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN dwln_top (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical

The shift mode reads the same slew and hold figures; port skew is 62.8 ps at
TT and 57.6 ps at FF, the same register. The routing check's 55 markers (6
shorts: 4 on M3, one each on M2 and M4; 29 M4 and 1 M3 spacing; 15 end-of-line on M2
and M4; 3 M6 spacing; 1 V4 cut spacing) lie at the edge of the reorder
unit's odd-bank SRAM in ``centre_east`` (36, x 258.9 to 259.5 um, y 154.8 to
169.4 um), beside the feeder's stream pins at the north end of
``centre_west`` (14), on M6 beside two ring input pins at the west edge (2),
and at three single places. The static drop is 1.323% (9.26 mV) on VDD and
1.25% (8.75 mV) on VSS; power 247.6 mW at TT. ``scripts/record_figures.py``
then wrote the changed setup, power and wire-length figures into
``runs/signoff.csv``.

``signoff run signoff/dwln_top.toml --only drc --seed 1 -j 4`` (44 minutes,
beside the whole run) drew other windows (163,022 markers of the rules that
stock blocks break too, against 162,736) and found the same 2 M4.AUX.3
markers and nothing else.

Against the top before the rebuild
----------------------------------

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - figure
     - top of ``runs/top-eco-handshake.rst``
     - this top
   * - setup at SS
     - -53.2 ps, 6 endpoints, TNS -233.3 ps
     - -47.3 ps, 7 endpoints, TNS -213.1 ps
   * - hold at SS / TT / FF
     - +6.5 / +4.5 / -14.7 ps (4 endpoints)
     - +2.6 / +4.5 / -14.7 ps (3 endpoints)
   * - router markers, shorts
     - 353, 52
     - 55, 6
   * - drc, sampled windows
     - 24 markers in 7 of 10 rule items
     - 2 markers in 1 rule item (the same with ``--seed 1``)
   * - lvs shorts
     - 33
     - 3
   * - slew pins over, SS / TT / FF
     - 98 / 19 / 17
     - 53 / 17 / 17
   * - port skew at SS
     - 67.4 ps
     - 70.2 ps
   * - static drop, VDD
     - 1.317%
     - 1.323%
   * - power at TT
     - 247.6 mW
     - 247.6 mW

Port skew and the static drop read worse. Port skew is the distance of
``param_data[7]`` of distributor 0 from the port registers' mean arrival:
the register is clocked 1.3 ps later than on the earlier top and the mean
1.6 ps earlier. The ECO stage's clock swaps make their branches earlier, the
second hold passes' ``clkbuf_1_1_1`` a large one, which moves the mean; a
sign-off clocks check on a copy of the database without the 56 new swaps,
to tell the rebuilt routes' share from the new passes', was started and gave
no verdict, so the split is not measured. The static drop rose by 0.006
points with the 13 supply stacks out and the SLVT cells' leakage.

Hand-off views
--------------

``make views`` (6 minutes) built the 14 views of the tile and the 13 of the
top, each with its check; the top's models at SS and FF were written in
sessions of one corner each, and their clock-tree paths agree with the
registers' arrivals and the timer's latency (``check_model: ... ok`` for all
eight paths at each corner). The clock-tree paths of ``clk`` are 344.1 to
622.8 ps at SS and 206.7 to 419.8 ps at FF. Each hand-off SDC read in a fresh
session gives the same port slacks as the project's constraints; 16 of the
2,576 tile data inputs see an edge over the 80 ps budget at SS (31 on the
earlier top) and 1 at FF, the worst 115.8 ps at tile 3's ``feed_data[44]``.

Own checks
----------

.. code-block:: text

   reset_xcheck: PASS
   scan_shift: PASS: 8 chains, 7408 flops, longest 926           (tile)
   slice_report: pass                                            (tile, 3108 flops, worst 0.000 um)
   slvt_share: 5276 of 37654 cells are SLVT, 14.0%, limit 35%    (tile)
   clock_report: every register within 29.2 ps of the mean       (tile, SS; 35.8 ps at FF)
   scan_shift: PASS: 8 chains, 67554 flops, longest 8445         (top)
   flat_timing: setup WNS -47.3 ps, TNS -213.2 ps, 7 violating endpoints      (SS)
   flat_timing: hold  WNS -18.1 ps, TNS -258.3 ps, 47 violating endpoints     (SS)
   flat_timing: setup WNS 49.8 ps, TNS 0.0 ps, 0 violating endpoints          (FF)
   flat_timing: hold  WNS -14.7 ps, TNS -136.2 ps, 44 violating endpoints     (FF)
   slvt_share: 8502 of 56171 cells are SLVT, 15.1%, limit 35%    (top)
   clock_report: skew: 239.5 ps; FAIL: a register lies 164.0 ps from the mean arrival   (top, SS)
   clock_report: skew: 163.5 ps; FAIL: a register lies 100.1 ps from the mean arrival   (top, FF)
   metal_spacing: M3: pass, no gap under 18 nm (7201659 shapes measured)

Flat hold at SS reads -18.1 ps, where the top before the rebuild read
-16.9 ps (48 endpoints). Its worst paths run from the pass-through inputs into
``u_pass_stage1``, whose input delay counts from a register near the mean
arrival of all registers, the tiles' included. ``scripts/flat_timing.tcl`` on
a copy of the final netlist with the 56 new swaps taken back (a scratch run,
``FLAT_TOP_NETLIST``) read -18.0 ps with 54 endpoints, so the rebuilt routes
moved this figure by 1.1 ps and the new passes by 0.1 ps, while they took 7
endpoints off.

``make flat-timing`` fails on the negative slacks, so ``make own-top`` was run
on its own afterwards; its clock report at SS failed on its bound, which
stops the target, and the FF report was then run by itself
(``CLOCK_LEVEL=top CLOCK_CORNER=FF``).
