ECO stage on the top with the mended apply handshake
====================================================

The top with the mended apply handshake (``runs/top-route-handshake.rst``) read setup -128.1 ps
at SS after routing, ten endpoints in distributor 1's gap, where the eighth routed top had read
-53.9 ps. This record takes that top from its route stage's database through a new ECO stage
(``make top-eco``, ``flow/top/eco.tcl`` and ``flow/top/eco_route.tcl``), the final stage, a whole
sign-off run and the hand-off views. The stage went through four versions (commits 012f39a,
ef81ac8, 3de469e and 0923047); the flow runs the last. A layout with wider distributor gaps was tried
beside it and stopped. Every run here used 8 threads unless it says otherwise.

What the failing paths read
---------------------------

The final stage's report (``final_setup_paths.rpt``) on the route stage's database:

.. code-block:: text

   Startpoint: u_param_store/u_distributor_1/read_enable$_SDFFE_PN0P_
   Endpoint: u_param_store/u_distributor_1/north_record[2]$_SDFFE_PP0P_
                      676.1  676.1   clock network delay (propagated)
     4   29.3  368.4  218.2  894.3 ^ .../read_enable$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                      578.9 1516.4   clock network delay (propagated)
                       59.4 1547.9   clock reconvergence pessimism
                            -128.1   slack (VIOLATED)

``read_enable``, a register of drive 1, drove 29.3 fF with a 368 ps edge. Its clock leaf
(``clknet_leaf_80``) and the records' leaves part at the fourth level of the tree
(``clkbuf_2_1_1``), so the derates of some 220 ps of separate branches count against the path;
its input paths had 351.2 ps to spare. Four of the ten endpoints start at ``read_enable``; the
others start at ``u_core_control/cfg_groups[0]`` and the reorder unit's gathers.

A trial in a scratch session on the final database and its parasitics: setup repair by sizing
alone (``repair_timing`` without buffering, pin swaps or cloning) reached -20.8 ps, resizing 59
cells (29 up, 30 to the faster threshold voltage), and left hold as it was. With every other cell
locked, 5 of the 16 cells whose layout grew found no place within 20 um, and freeing the cells
within 3, 6 or 12 um of them did not help. Distributor 1's gap is 3.0 um wide between two SRAMs
and 97.2 um tall; its cells fill 82.2% of it and tap cells and fill the rest, and the rows around
``read_enable`` hold no free site between their two tap cells:

.. code-block:: text

   row y=153360: TAPCELL <gap 1> OA211x2 SDFHx1 BUFx12 TAPCELL
   row y=153630: TAPCELL <gap 2> BUFx12 BUFx12 BUFx12 TAPCELL

So neither ECO stage below adds a cell. The first moved clock pins between leaves (useful skew),
sized cells where they fit and rerouted the touched nets; the one now in the flow only swaps
threshold voltages, which keeps every layout.

The first stage (commit 012f39a)
--------------------------------

That stage (``flow/top/eco.tcl`` of commit 012f39a, now ``flow/top/unused/eco_skew_size.tcl``)
times the route stage's database on its extracted wires and chooses the changes:

1. Useful skew: a register that launches or captures one of the 30 worst failing paths may move
   its clock pin to the leaf of the register at the path's other end, if the slack on its other
   side is 150 ps or more; the move stands if it gains 10 ps or more and leaves the other side at
   50 ps, the register's hold at 10 ps (or no worse), and the worst setup and the worst hold of
   each corner as they were.
2. Sizing in rounds: ``repair_timing -setup`` without buffering; the resized cells are legalized
   within 10 um with every other cell locked. A cell that finds no place is capped (its recorded
   master's faster twin, or the strongest master of its function that is narrower than the one it
   failed with), every cell goes back to its recorded state, and the repair runs again.
3. The registers that still capture failing paths take the faster threshold voltage of their
   master, if their setup slack improves and the worst hold of each corner stays.

It writes the changes as a command file (``build/top/eco_changes.tcl``). ``flow/top/eco_route.tcl``
(of the same commit) then puts them into the route stage's database as written, routes the touched nets globally, takes
the route guides off every other net, fills the rows again and routes in detail.

The routing runs in a session of its own because the extraction takes the router's patches off
the session's wires. A first version that routed in the timing session counted 1,590,137 detailed
route violations at 30% of its first round and was stopped; on the database as written, with the
guides taken off all nets but three, the first round counted 147 at 30% (a test stopped there).
Without any guide the router stops (``DRT-0626 Guide loading failed``).

Its changes
------------

``make top-eco`` at commit 012f39a chose these on the route stage's database
(``eco.log``; slack on the extracted wires of the route stage, with the changed cells' old wires):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (TNS)
     - hold at SS, FF
   * - route stage's database, extracted
     - -128.1 ps (-605.2 ps)
     - -2.4, -25.1 ps
   * - skew: ``read_enable`` to ``clknet_leaf_76`` (its outputs -128.1 to -61.1 ps, inputs 294.6 ps
       left), ``read_record[1]`` to ``clknet_leaf_80`` (its inputs +72.4 to +90.9 ps)
     - -80.5 ps (-424.5 ps)
     - -2.4, -25.1 ps
   * - sizing, round 1 (19 cells resized, 7 of them without a place)
     - -19.7 ps, not legal
     -
   * - sizing, round 5 (9 cells capped, 6 resized, all placed)
     - -57.9 ps (-246.1 ps)
     - -2.4, -25.1 ps
   * - five capturing records to the faster threshold voltage
     - -55.4 ps (-213.7 ps)
     - -2.4, -25.1 ps

Moves that the skew step tried and refused: ``cfg_groups[0]`` onto ``clknet_leaf_80`` (its outputs
-81.6 to -93.2 ps, hold at FF -30.3 ps), the reorder gather's ``beat[1]`` onto ``clknet_leaf_77``
(worst hold at SS -6.4 ps against -2.4 ps), and every record, whose outputs had less than 150 ps
(north_record[0] -6.1 ps). The capped cells, all in distributor 1's gap: ``read_enable``,
``pending[0]``, ``last_south``, ``read_beat[0]`` (each held at SDFHx1 of the faster threshold
voltage), ``_0950_`` (CKINVDCx8), ``_0929_`` and ``_0970_`` (BUFx6f), ``_1001_`` (OR4x1) and
``_0954_`` (AND4x1). The change file holds 48 new masters, 6 new places (none of them in distributor
1's gap) and 2 clock leaves, and 17 nets to route again.

The worst path after the changes, read on the final database's parasitics with the changes put in
(a scratch session), starts at ``pending[0]``, held at drive 1, on ``clknet_leaf_76`` (627.4 ps)
and ends at ``north_record[0]`` on ``clknet_leaf_81`` (540.3 ps), through ``_0928_`` (NOR2x2 into
32.3 fF, 139.2 ps) and the capped ``_0929_`` and ``_0970_``.

A second skew pass after the sizing, repeated until it moves no register, was tried in a scratch
folder on the same database: it moved ``last_south`` onto ``clknet_leaf_80`` and read -53.9 ps
(-203.7 ps) on the old wires. It was not routed, and it is not in the stage.

Its routing session took the changes into the route stage's database and routed the 17 nets:
the detailed route's first round (round 0) counted 691 violations, round 1 375, round 3 356, and
rounds 4 to 10 354 each (the route stage had left 361), in 44 minutes.

The final stage on that database read much worse than the old wires had promised:

.. code-block:: text

   finish: func slow setup -154.1 ps (TNS -1189.1 ps), hold -34.7 ps
   finish: func fast setup 50.0 ps (TNS 0.0 ps), hold -27.5 ps

The worst setup path runs from ``cfg_groups[1]`` through ``u_param_store/wire1597`` (resized to
BUFx16f and moved 10 um or less; its net, rerouted, now 45.6 fF against 42.6 fF) into
``u_distributor_1/_0950_`` (CKINVDCx8), which took 237.1 ps with a 164.2 ps edge into 29.1 fF,
to ``north_record[3]`` (-154.1 ps); 12 records miss. Why ``_0950_`` is that slow was not found. The
worst hold is at ``u_distributor_1/pending[1]/SI`` (-34.7 ps at SS, -27.5 ps at FF), a scan hop
from ``read_enable``, whose clock pin the skew step had moved: that step timed the moved pin
without parasitics on its new leaf and estimated 23.0 ps of hold there. This database is not used;
its stage is kept outside the build.

Threshold-voltage swaps (commit ef81ac8)
----------------------------------------

``flow/top/eco.tcl`` of commit ef81ac8 keeps every cell's layout. Its sizing rounds put a cell
that ``repair_timing`` would grow back to its recorded master's faster twin and keep it from the
next round; six rounds left no grown cell. The registers that still capture failing paths then
take their faster twin. ``flow/top/eco_route.tcl`` puts the 46 new masters into the route stage's
database and routes no net; the incremental global route that feeds the router's callbacks while
masters change is never ended. The final stage's extraction finds the same 923 of 60,747 nets
without parasitics as the ECO stage's extraction of the route stage's database, so no wire was
lost.

.. list-table::
   :header-rows: 1

   * - step (``eco.log``, ``finish.log``)
     - setup at SS (TNS)
     - hold at SS, FF
   * - route stage's database, extracted
     - -128.1 ps (-605.2 ps)
     - -2.4, -25.1 ps
   * - round 1 (16 cells kept from another layout)
     - -81.6 ps (-377.5 ps)
     - -2.4, -25.1 ps
   * - round 6 (none)
     - -81.3 ps (-343.6 ps)
     - -2.4, -25.1 ps
   * - five capturing records to the faster threshold voltage
     - -77.1 ps (-318.4 ps)
     - -2.4, -25.1 ps
   * - final stage on the ECO database
     - -77.1 ps (-318.4 ps); FF +50.0 ps
     - -2.4, -25.1 ps (the same in shift)

The worst path then ran from ``u_core_control/cfg_groups[0]`` through ``u_param_store/wire1597``
and ``u_distributor_1/_0950_`` to ``south_record[0]`` (-77.1 ps); its slowest stage is
``_1038_`` (AO21x1 into 20.6 fF, 163.4 ps), which would need a wider cell. The ten endpoints of
the route stage's database were six, all records of distributor 1. The eighth routed top's
-53.9 ps was not reached. The whole sign-off run of that database (2026-12-26, 43 minutes) ended
SIGNOFF FAIL with 23 checks passed and setup at -77.07 ps, hold -25.1 ps at FF (45 endpoints),
port skew 62.4 ps and a static drop of 1.307% on VDD; its routing, drc, lvs and slew figures were
those given under Sign-off below. It failed the record check on the eighth top's figures before
``scripts/record_figures.py`` wrote its own.

Useful skew by threshold voltage (commit 3de469e)
-------------------------------------------------

The worst path's launching register, ``cfg_groups[0]``, was clocked at 634.7 ps at SS, on
``clknet_leaf_50`` below ``clkbuf_2_0_0``; the records that capture it at 540.3 and 589.4 ps,
below ``clkbuf_2_1_0``. Every buffer of the register tree was of the L threshold voltage. A trial
in a scratch session on the final database and its parasitics swapped each buffer on
``cfg_groups[0]``'s branch below their common point alone to its SL twin: each raised the worst
setup slack at SS by 5.3 to 7.5 ps, and none changed the worst hold of either corner.

The ECO stage of commit 3de469e adds that step between the sizing rounds and the
capturing-register swaps: in passes, a clock buffer on the branch of one of the 30 worst failing
paths' launching registers takes its SL twin (same layout) if the worst setup slack at SS rises by
0.5 ps, or stays within 0.1 ps while the total rises by 1 ps, and the worst hold at SS and FF and
the worst setup at FF stay within 0.5 ps (or at or above zero); rounds of passes and register swaps
repeat until one changes nothing. ``make top-final`` at that commit on the route stage's database
(``eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (TNS)
     - hold at SS, FF
   * - sizing rounds, as at commit ef81ac8
     - -81.3 ps (-343.6 ps)
     - -2.4, -25.1 ps
   * - clock pass 1: ``clkbuf_leaf_50``, ``clkbuf_6_14__f``, ``clkbuf_5_7_0``, ``clkbuf_3_2_0``
     - -64.8 ps (-285.9 ps)
     - -2.4, -25.1 ps
   * - clock pass 2: ``clkbuf_4_3_0``
     - -58.3 ps (-260.6 ps)
     - -2.4, -25.1 ps
   * - clock pass 3: ``clkbuf_leaf_76``, ``clkbuf_4_4_0``, ``clkbuf_leaf_38`` (pass 4: none)
     - -57.5 ps (-258.5 ps)
     - -2.4, -25.1 ps
   * - five capturing records to SL (round 2: no swap)
     - -53.2 ps (-233.3 ps)
     - -2.4, -25.1 ps
   * - final stage on the ECO database
     - -53.2 ps (-233.3 ps); FF +50.0 ps
     - -2.4, -25.1 ps (the same in shift)

The change file holds 54 new masters (46 as at commit ef81ac8 and the eight clock buffers); the
routing session put them into the route stage's database and routed no net. ``cfg_groups[0]``
is now clocked at 611.2 ps, 23.5 ps earlier. The worst path is the same
(``cfg_groups[0]`` to ``south_record[0]``, -53.2 ps), and the six failing endpoints are the same
six records of distributor 1 (-53.2 to -20.3 ps). This meets the eighth routed top's -53.9 ps by
0.7 ps; it does not meet timing.

Hold by the same means (commit 0923047)
---------------------------------------

The clock swaps of commit 3de469e launch their branches earlier, and sign-off then counted 52
endpoints missing hold at FF where 45 had (the worst, -25.1 ps, unchanged). A trial in a scratch
session that took each swap back alone put ``clkbuf_4_3_0`` at 5 of the 7 new misses; without the
swaps that cost hold, setup stayed short of -53.9 ps. A register clocked earlier holds its data
longer, so the ECO stage of commit 0923047 ends with a hold step: a clock cell on the branch of one
of the 100 worst hold misses' capturing registers at FF takes its SL twin if the total hold slack
of both corners rises by 1 ps or more while the worst setup slack at SS and the worst hold of each
corner stay within 0.05 ps and setup at FF stays at or above zero. A clock gate's branch is
followed through its clock pin. ``make top-final`` at that commit (``eco.log``, ``finish.log``):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (TNS); at FF
     - hold at SS, FF; total of both corners
   * - after the setup steps, as at commit 3de469e
     - -53.2 ps (-233.3 ps); +50.0 ps
     - -2.4, -25.1 ps; -189.5 ps
   * - hold pass 1: 21 clock cells (pass 2: none)
     - -53.2 ps (-233.3 ps); +50.0 ps
     - +6.5, -14.7 ps; -16.3 ps
   * - final stage on the ECO database
     - -53.2 ps (-233.3 ps); +50.0 ps
     - +6.5, -14.7 ps (the same in shift)

The 21 cells: two buffers of the pass-through stages' clock (``pass_clock_6``, ``pass_clock_6_2``),
one delay buffer of the root (``delaybuf_41_clk``), eight buffers of the register tree (among them
``clkbuf_2_3_0`` and ``clkbuf_2_3_1``, a quarter of it, and ``clkbuf_leaf_549``), seven of the
reorder unit's gathers (the word and gather clock gates of tile 3's gather with four buffers
below them, and a word-clock buffer of tile 2's), and three buffers of the feeder's main clock. The change file holds 75 new masters. On the final stage's
report four endpoints miss hold at FF: ``u_pass_stage1``'s scan hop into ``out_data[23]``
(-14.7 ps) and three of the gathers' registers (-0.8 to -0.2 ps).

A layout with wider distributor gaps (stopped)
----------------------------------------------

The other way out was room in distributor 1's gap. After routing the gap held 239.7 um2 of cells
and 20.5 um2 of tap cells in its 277.1 um2 of rows; 266 of its cells are the parameter store's
BUFx12 repeaters and 276 more are repeaters at the top's own level, against 751 cells of the
distributor itself. Distributor 2's gap was 85% full, distributors 0 and 3 60% and 59%. A trial
(``flow/top/unused/wide_distributor_gaps.patch`` on the flow of commit 3de469e, in a build folder of
its own, 8 threads) widened the two inner distributor gaps by 1.296 um each, taken from the 14
pin-access strips (5.022 to 4.806 um), and laid the top out again from its floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - route stage of this top
     - trial
   * - distributor 1's and 2's gaps; their rows
     - 3.00 um; 277.1, 288.7 um2
     - 4.30 um; 400.3, 414.7 um2
   * - after placement: their share of the rows; setup at SS
     - 39.7%, 38.9%; -30.7 ps
     - 27.5%, 27.1%; -27.4 ps
   * - after the tree stage: setup at SS
     - -44.4 ps (distributor 1's records)
     - -22.0 ps (the feeder's ``feed_data``)
   * - global route: overflow (M6)
     - 226 (98)
     - 562 (458)
   * - route stage, after its second repair round: setup at SS
     - -36.8 ps
     - 0.0 ps
   * - route stage, every net routed globally again: setup at SS; hold at SS; M6 overflow
     - 0.0 ps; -14.7 ps; 188
     - -25.3 ps; -27.6 ps; 626
   * - detailed route, violations after rounds 0, 1 and 2
     - 38,782; 13,912; 12,097
     - 52,317; 24,120; 22,693

The timing in the gaps came back through the tree stage, but the global router's M6 overflow
rose: on the global route stage's congestion report all the new overflow lies in one gcell row at
y = 217.17 um over the north tiles from x = 138 to 220 um, five of the pass-through nets
``pass_data`` where M6 has four tracks. Once the route stage had routed every net globally again,
setup and hold at SS were worse than on this top (-25.3 and -27.6 ps against 0.0 and -14.7 ps),
and the detailed route held nearly twice the violations at every round, so the run was stopped in
its fourth round. It left no routed database, and nothing here comes from it but the table above.

Sign-off
--------

The whole sign-off run on the database of commit 3de469e (``make signoff-top``, signoff 1.6d,
``-j 6``, 2026-12-26) ended SIGNOFF FAIL with 23 checks passed: setup -53.24 ps at SS (6 of 21,616
endpoints), hold -2.4 ps at SS (2 endpoints), -14.4 ps at TT (5) and -25.1 ps at FF (52), port skew
63.4 ps at SS (63 of 2,170 port registers over), static drop on VDD 1.317% (1.307% on the database of
commit ef81ac8, its worst point now at ``clkbuf_leaf_76``, one of the swapped buffers), and record
failed on the setup figure alone, which ``scripts/record_figures.py`` then wrote.

``make signoff-top`` on the final database after the ECO stage of commit 0923047:

.. code-block:: text

   SIGNOFF OPEN dwln_top (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults

   fail setup/func/SS: -0.053237 ns (at least 0), u_core_control/cfg_groups[0]$_SDFFE_PN0P_/QN to
        u_param_store/u_distributor_1/south_record[0]$_SDFFE_PP0P_/D; 6 of 21616 endpoints miss,
        by 0.2333 ns in all
   hold/func/SS: 0.006487 ns (at least 0); hold/func/TT: 0.004464 ns
   fail hold/func/FF: -0.014661 ns (at least 0), u_pass_stage1/out_data[22]$_DFF_P_/QN to
        u_pass_stage1/out_data[23]$_DFF_P_/SI; 4 of 21671 endpoints miss, by 0.01632 ns in all
   fail slew/func/SS: 98 pins over; worst u_param_store/u_distributor_3/_0941_/B 0.5959 ns
   fail port_skew/func/SS/clk: 0.067364 ns (at most 0.046875),
        u_param_store/u_distributor_0/param_data[7]$_DFFE_PP_/CLK at 0.6326, mean 0.5653;
        1 of 2170 port registers over
   drop/VDD 1.3167 % (at most 1.7), 9.22 mV at clkbuf_leaf_76_clk_regs; drop/VSS 1.2506 %
   record: setup_slack_ns -0.053237, recorded as -0.053237; hold_slack_ns -0.014661, recorded
        as -0.025062 (within 0.0187); every recorded figure within its tolerance

Routing (353 router markers, 52 shorts), drc (24 markers in the 255 of 1,274 windows that the deck
ran on, 7 of 10 rule items) and lvs (33 shorts) read as on the route stage's database, since no
wire changed. The hold step clocked a quarter of the register tree earlier, so the mean of the
port registers fell by 3.9 ps while the latest (``param_data[7]`` of distributor 0) stayed: the
port skew figure rose from 63.4 to 67.4 ps, while the port registers over the limit fell from 63
to one. ``scripts/record_figures.py build/signoff/dwln_top/report.json`` then wrote this run's
figures (hold -14.7 ps and power 247.6 mW changed). The routed picture
``runs/top_routed_handshake.png`` shows this layout: the ECO stage moved no shape but the cells'
threshold-voltage layers.

Own checks
----------

On the final database after the ECO stage (flow of commit 0923047):

- ``make scan-shift-top``: 8 chains, 67,554 flops (longest 8,445), 16,906 cycles, no mismatch.
  Chains 0, 1, 2, 4, 5 and 6 hold 8,444 flops (1,036 in the top), chains 3 and 7 8,445 (1,037)
  and invert.
- ``make flat-timing``: SS setup -53.2 ps (TNS -233.3 ps, the six records), hold -16.9 ps (48
  endpoints, ``pt_in_data[182]`` into ``u_pass_stage1`` first); FF setup +49.0 ps, hold -14.7 ps
  (44 endpoints, ``u_pass_stage1``'s scan hop first).
- ``make own-top``: SLVT share 15.0% (8,450 of 56,171 cells); the clock report at SS reads
  238.3 ps of skew (``south_record[1]`` 165.7 ps from the mean of 605.1 ps) and fails, so make
  stopped there; the FF corner, run by hand with the same script, reads 163.5 ps (a register
  100.4 ps from the mean of 378.6 ps) and fails too.

Hand-off views
--------------

``make views`` (2026-12-26) built both levels' views from the build folder: 14 views of the tile
and 13 of the top pass their checks; the tile's were not rebuilt, since their inputs had not
changed. In all four of the top's hand-off constraint files the worst slacks read the same as
under the project's constraints. Tile data inputs over the 80 ps budget on the top's wires: 31 of
2,576 at SS and 1 at FF, the worst 115.8 ps at SS at tile 3's ``feed_data[44]``. Clock insertion
at SS: the top's registers 479.7 to 677.7 ps (mean 565.0 ps), the SRAM clock pins 348.7 to
584.8 ps. The top model's clock-tree paths read as on the database of commit ef81ac8 (344.1 to
621.6 ps at SS, 206.7 to 237.6 ps at FF), below the latest register arrival at FF (439.3 ps). On
that database a session that loaded the FF corner as the model script does
(``report_clock_latency -clock clk``) read 196.3 to 429.2 ps to the registers, and with
``-include_internal_latency`` named tile 1's clock pin as the latest sink: 249.5 ps to the pin and
182.2 ps inside the tile, 431.7 ps in all. The model's 237.6 ps lies near that pin's arrival alone,
so it appears to leave the tile's internal latency out; this was not traced further in the timer.
