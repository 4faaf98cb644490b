Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/dwln_tb.sv``, written from the specification and the interface
specification. It compares every output word with the cases that the
reference model writes into ``tests/cases/``, and it checks the handshake,
reset and ring rules as it goes. The sign-off command builds it with
Verilator and runs it once for each entry of ``bench.plusargs`` in
``designs/dwln_top.json``. The tile is tested where it stands, inside the
top, by the same runs.

Reference model and cases
-------------------------

``model/dwln_model.py`` computes every fixed-point step of the specification
in Python integers and raises an error when a value outgrows the width the
specification gives it. Its self-test (``make model``) checks the reciprocal
table, the seed range, the Newton error (at most 2^-12 relative), the rounding
ties and the saturation limits, and compares the normalization with exact
fractions. ``model/gen_cases.py`` writes the cases below with fixed seeds, so
``make cases`` rebuilds exactly the committed files.

.. list-table::
   :header-rows: 1

   * - case
     - channels
     - runs
     - what it exercises
   * - ``c96_random``
     - 96
     - 6
     - uniform random weights, biases, gamma, beta and pixels
   * - ``c384_random``
     - 384
     - 3
     - the same at the largest channel count
   * - ``c192_layer``
     - 192
     - 2
     - the second layer of the layer-change tests
   * - ``corner``
     - 96
     - 7
     - INT16 and INT8 saturation at both ends, rounding ties of both signs
       and parities, constant channels, all-zero pixels, a mean that is an
       odd multiple of 2^-4 at every pixel, means beyond 4096 of both signs,
       and var8 of exactly 57549 or 73888, where y1 lies just above a
       rounding step
   * - ``c120_negvar``
     - 112 at two lanes, 120 at three
     - 2
     - a variance below zero before the clamp, and a saturated mean
   * - ``seed_sweep``
     - 96
     - 4
     - every one of the 64 seed indices in turn
   * - ``low_variance``
     - 384
     - 1
     - var8 of 1 or 2 at every pixel, so that rsh is 11 and the low fraction
       bits of the deviation from the mean reach the INT8 result through a
       large gamma

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained streams at C = 96 and C = 384 with pass-through traffic in
       every cycle, and the figures that the locked goals read. The first
       11 x L beats of each layer must be taken at consecutive edges,
       because every window (seven columns) and column buffer (four) is
       empty at a layer start.
   * - ``test=stalls +seed=1``, ``+seed=2``
     - random gaps on every stream and output holds of thousands of cycles
       at C = 384
   * - ``test=reset_core``
     - a core reset alone in mid-traffic with an apply raised, pass-through
       and ring traffic running, and a beat offered in the first cycle after
       the reset
   * - ``test=reset_cfg``
     - a configuration reset alone in mid-traffic and during an apply, and a
       ring access in the first cycle after it
   * - ``test=reset_pulse``
     - 14 core resets of two edges each, at successive cycles after the last
       beat of a run while the partial sums of its last group travel to the
       statistics unit. Weights are offered in the first cycle after each
       reset, and the two runs after every new apply must be exact.
   * - ``test=corner``
     - the ``corner``, ``c120_negvar``, ``seed_sweep`` and ``low_variance``
       cases
   * - ``test=ring``
     - refused writes, an illegal channel count, read-only and unknown
       addresses, the ID register and the single hop
   * - ``test=layer_change``
     - an apply captured while a run is still being sent, and a weight beat
       offered while runs are in flight
   * - ``test=power_up +seed=1``, ``+seed=2``
     - both resets low from time zero, with ``rst_n`` released after 3 to 6
       edges of ``clk`` and ``cfg_rst_n`` after 3 to 5 edges of ``cfg_clk``,
       so that the core leaves reset before the configuration reset has
       acted. ``act_ready`` and ``wgt_ready`` must stay 0 and ``STATUS`` and
       ``APPLIED`` must read 0 until the first apply, which must take exactly
       C records and give an exact run of the ``corner`` case. The sign-off
       command starts every bench run from zeros, so these two entries name
       their own start: all ones, and the random state of Verilator seed 29.
       Which state a seed gives depends on the build, so the second entry
       brings the configuration side's request flop up at 1 in some builds
       only, and no entry reaches that state from all ones.
   * - ``test=apply_reset``
     - an accepted ``APPLY`` met by a core reset of three ``clk`` periods,
       sampled low at three edges, that falls 4 to 7 ns after it, in steps
       of 0.25 ns and in each quarter of the ``clk`` period, and 8 to 13 ns
       after it. A ``STATUS`` read arrives at
       each of the 14 following ``cfg_clk`` edges, or an ``APPLY`` or
       ``CHANNELS`` write takes the place of one of the first eight reads.
       ``BUSY`` must read 1 in at least the three frames after every
       accepted ``APPLY`` and then fall once, and every write that meets it
       at 1 must be refused. When the core applies the request again after
       the reset, ``BUSY`` must hold until the second ``cfg_clk`` edge after
       the core has left reset. The core must end applied or unconfigured,
       and then take its weights and run exactly.

Every run also asserts that no handshake completes in the reset window of the
interface specification. The figures of the ``workload`` run at two lanes are
given in the README with the commit that made them.

No run resets the core with ``rst_n`` sampled low at a single edge, which
the interface specification rules out by a minimum low time of three ``clk``
periods, sampled low at two edges at least. That minimum was added after
``test=reset_pulse`` showed that the frozen RTL misbehaves on a shorter
reset. With R = F + 1,
``act_ready`` is still 1 at edge R + 2, inside the reset window. Each tile
also registers the top's reset once more, so its reset starts a cycle after
the top's. After a reset of one cycle the statistics unit takes the partial
sums that the tiles present in that cycle, and the next run's outputs are
wrong. Resets of two edges or more behave as specified.

Mutants and coverage
--------------------

The sign-off command's mutation check draws mutants in the RTL of each level
and runs every testbench run on them. At the tile level the mutants sit in
tile 0 of the top (``dut.g_tile[0].u_tile``). The runs cover every line of
the RTL and 510 of its 511 branches.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - needed
   * - top, all modules
     - 27 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 14
   * - tile, all modules
     - 27 of 30
     - 26
   * - tile, control logic
     - 16 of 20
     - 14

The top's figures come from a run of ``signoff run signoff/dwln_top.toml
--only mutants -j 4`` on commit 366691a, which took 609 s, and its
coverage run on the same commit counts 1,233 of 1,233 lines and 513 of 513
branches. The tile's figures come from runs of ``--only mutants`` and
``--only coverage`` on the frozen RTL of commit 3365371.

The top run leaves four survivors. Two of them are proved equal to the design
at the ports (see `Mutant proofs`_), so no test can catch them. The other two
remain open:

.. list-table::
   :header-rows: 1

   * - mutant (top run)
     - outcome
   * - 6: ``accumulate_enable`` of the step controller not reset
     - proved equal at the ports after a reset of two edges
       (``make mutant-proof-accumulate``)
   * - 108 (control draw): ``sample_valid`` of the partial-sum unit reset
       to 1
     - proved equal at the ports after a reset of two edges
       (``make mutant-proof-sample``)
   * - 12: ``last_south`` of a parameter distributor stuck at 1
     - open. The two tiles that share a macro get fixed priority instead of
       taking turns, and with one request outstanding per tile neither can
       starve. When both ask in the same cycle, the north tile is served
       first instead of the south one. Every transfer at the ports is the
       same cycle for cycle, and only ``out_data`` differs while
       ``out_valid`` is 0, which the interface leaves open. No test can
       check that value, and the ports are not equal, so no proof applies.
   * - 19: bit 3 of the ``STATS_LOOP`` snapshot stuck at 0
     - open. The mutant clears the bit in every cycle without a snapshot, so
       it shows only if the loop maximum has bit 3 set when a snapshot is
       taken. The loop is a fixed pipeline of 22 cycles (binary 10110), so
       the register only reads 0 or 22, and every run that reads it after
       traffic gets 22. A proof would need the statistics
       unit, the core control and the configuration registers on both
       clocks, with the tiles' pixel spacing as an assumption, and has not
       been written.

The tile run leaves the survivors below, for the reasons given:

.. list-table::
   :header-rows: 1

   * - mutant (tile run)
     - why no run catches it
   * - ``multiply_valid`` of the step controller not reset
     - it shows only after a reset that reaches the tile for one cycle, which
       takes ``rst_n`` sampled low at a single edge (see `Testbench runs`_).
       In a longer reset the lanes hold no columns from the first reset
       cycle on, so no step is taken and the flag loads 0 in the second.
   * - ``scale_valid`` of the normalizer not reset (control draw)
     - the same as ``multiply_valid``: the flag before it is reset, so it
       loads 0 in the second reset cycle
   * - bit 24 of d8 stuck at 1 in the partial product of rstd bit 15
     - rstd never exceeds 32765, its value at v8 = 4^e, so bit 15 of
       ``stat_rstd`` is always 0 and the partial product is always zero
   * - test enable of a clock gate stuck at 0
     - it shows only while ``scan_en`` is 1. The RTL has no scan path, so the
       testbench holds ``scan_en`` at 0. In a stitched netlist ``scan_en``
       = 1 shifts the chains, and the scan shift simulation would find the
       flops behind such a gate holding their values.
   * - ``held_pixel`` of the partial-sum unit loaded in every cycle (control
       draw)
     - the step controller captures a pixel's index at its last step, and
       the lane results of that pixel have left the sample stage before the
       next pixel's last step, at least seven cycles later
   * - ``column_end`` of the feed port at lane 0 instead of lane 1 (control
       draw)
     - at two lanes the column count then steps on lane-0 beats instead of
       lane-1 beats, and the start of every run is still found on its first
       beat
   * - ``launch_done`` of the normalizer not reset (control draw)
     - it shows only after a core reset in the few cycles between a tile's
       last launch of a run and its last normalized beat, which no run
       times

Mutants 12 and 19 were also applied by editing a copy of the RTL, and all
nine runs were repeated on each with the top's ports printed in every cycle.
The stream handshakes, the output words and the ring frames matched the
clean RTL's cycle for cycle, with the one ``out_data`` difference noted
above.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` proves a mutant equal to the design at the ports of a
scope that holds the changed module and the modules that read its changed
outputs. ``tests/formal/mutant_proof.py`` copies the changed module with the
mutant's edit, builds a miter of the scope and its mutant copy in Yosys
(``read_slang``) and proves it by k-induction with SBY and yosys-smtbmc
(Yices). Every input of the scope is free in every cycle and is shared by
both copies, so the proof covers any behaviour of the rest of the tile. The
scope's outputs are every signal it sends to the rest of the tile, so equal
outputs leave the tile's ports, and the top's, equal as well. The
scope's reset is the tile's registered reset, which follows ``rst_n`` through
four flops, so a reset pulse is exactly as long there as at the port. The
miter holds it low for the first two edges, and every later pulse lasts at
least two edges, the minimum that the interface specification gives under
Resets at the ports. ``scan_en`` is held at 0, the functional mode, because
the RTL has no scan path.

Both copies start from one arbitrary state. In every cycle the miter asserts
that the scope's outputs are equal and that every register outside the
mutant's reach holds the same value in both copies. The reach is the changed
register and the registers that it loads or enables, and a short file of
invariants relates their two copies. The clock gates keep
their latches, and each solver step is one clock phase. Each multiplier of
the mutant copy is fed from the design's copy, because the solver cannot show
two copies of a multiplier equal in useful time. This is done only where both
operands are registers that the miter asserts equal, so it loses nothing.

.. list-table::
   :header-rows: 1

   * - target
     - mutant
     - scope
     - registers (in reach)
     - induction length
     - result
   * - ``mutant-proof-accumulate``
     - 6
     - step controller and both lanes
     - 91 (3)
     - 3 cycles
     - PASS by k-induction in 675 s
   * - ``mutant-proof-sample``
     - 108
     - step controller and partial-sum unit
     - 66 (19)
     - 4 cycles
     - PASS by k-induction in 341 s

For mutant 6 the invariants state that whenever an accumulator differs
between the copies, no result is being rounded and the next step to reach
the accumulator is the bias load: the step counter sits at column 0, the
load is on its way through the multiply stage, or the load is being
accumulated. For mutant 108 they state that the extra sample that follows
every reset edge is zero after the second reset edge and that the pixel entry
it rewrites is read back unchanged.

Each proof is also run with a reset of a single edge as a bounded check of
the ports alone (``mutant-proof-accumulate-short`` and
``mutant-proof-sample-short``), and it must end in a counterexample. Mutant 6
then differs at ``result_valid`` and the lane words (found in 8 s), and
mutant 108 at ``psum_valid`` (found in 2 s), because the single reset cycle
leaves a step or a sample that the design would have cleared. A time-out or an error fails any of the
four targets. The figures come from ``make -j2 mutant-proofs`` on the RTL of
commit f676f6e, with two proofs at a time on four cores.

Checks of the project's own
---------------------------

The sign-off command does not trace scan chains, look for unknown values or
time the two levels together, so the project has short scripts of its own for
these. ``scripts/reset_xcheck`` runs a four-state Icarus simulation of the
whole top in which no control output may be unknown after reset. ``make
xcheck`` runs it in two reset orders, each as a simulation with its own log
and verdict, and fails if either fails. In the ``config-first`` order both
resets are held until the configuration reset has acted. In the
``core-first`` order ``rst_n`` is released after 3 to 6 ``clk`` edges and
``cfg_rst_n`` after 3 to 5 ``cfg_clk`` edges, so that the core leaves reset
while the configuration registers still hold their power-up values. Its
``--seed`` N picks the pair, and seeds 1 to 12 cover all twelve. Both orders
read ``STATUS`` and ``APPLIED`` over the ring before the first apply, and the
data must be known. The scan shift and flat timing scripts are described
below.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` flushes every chain of a stitched netlist. It
flattens the netlist with Yosys and traces each chain from ``scan_in[i]``
through buffers, inverters and lockup latches to ``scan_out[i]``. Every
``SDFH`` must sit on exactly one chain, every SE pin and clock-gate test pin
must follow ``scan_en`` through buffers, and every clock pin must be fed from
a clock port that the testbench pulses. The script then shifts a walking 1,
followed by a 0011 pattern longer than the longest chain, into all chains at
once at 100 MHz, with ``scan_en`` at 1 and every other input at 0. Each
``scan_out[i]`` is compared from the cycle that equals its chain's length on.
Because ``SDFH`` has only QN, a chain of an odd number of flops returns the
pattern inverted.

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - simulator
     - run time
   * - ``make scan-shift``
     - ``build/tile/final.v``
     - Icarus
     - about 1 minute
   * - ``make scan-shift-top``
     - ``build/top/final.v`` and ``build/tile/final.v``
     - Verilator (4 build jobs, model on one thread)
     - about 5 minutes, most of it in Verilator's build

For the top, ``--block dwln_tile`` names the hardened tile. The script then
also checks that top chain i runs through the top's own flops and then
through chain i of tiles 0 to 7 in order, entering and leaving each tile at
the tile's own ``scan_in[i]`` and ``scan_out[i]``. It notes every crossing
from one tile to the next that has no lockup latch. The SRAMs are simulated
by the models in ``tb/models``. Under Verilator the flops, latches and clock
gates are modelled from the kit's Liberty, because the kit's clock-gate model
takes its clock from a timing-check net that Verilator leaves undriven.

A failing run stops at the first broken rule and names the chain and the
cells, or it prints the first mismatching cycles of each chain. The output
folders are ``build/own/scan_tile`` and ``build/own/scan_top``, where
``result.txt`` holds the scan outputs cycle by cycle.

.. list-table:: Chain lengths
   :header-rows: 1

   * - level
     - chains
     - flops in a chain
     - lockup latches
     - inverting chains
   * - tile
     - 8
     - 926
     - none
     - none
   * - top
     - 8
     - 1,038 or 1,039 of the top, then 926 in each of the 8 tiles
       (8,446 or 8,447)
     - one ahead of tile 0, one at each of the seven crossings from tile
       to tile, and one more in chain 0 where it leaves the ``cfg_clk``
       flops
     - 1, 3, 5 and 7

These lengths were measured on the top after its clock tree and on the routed
tile, in the runs of ``runs/scan-shift.rst``. The latches between tiles came
later, with the flow of commit 651cc03, and no shift has run through them:
the top is not routed.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times the whole block flat in OpenSTA. It links
the top's routed netlist with the tile's netlist below all eight tile
instances, reads the top's parasitics once and the tile's parasitics once for
each instance (``read_spef -path``), and reads the kit's Liberty of one
corner (L and SL cells) with the SRAMs' typical views. The functional
constraints are read with ``::clock_tree_built`` set and every clock
propagated, so the port budgets count from the mean clock arrival over the
registers of both levels. Each corner runs in a session of its own, because a
session with several corners mixes their clock latencies. ``make
flat-timing`` runs SS and then FF, each in about four minutes on four threads,
with the log in ``build/own/flat-timing/SS.log`` and ``FF.log``.

A run fails when:

- an input file is missing,
- a cell other than a filler, decap or tap cell has no Liberty, or linking
  reports anything else,
- a SPEF gives a warning or an error, or a driver that has loads is not fully
  annotated,
- the constraints give a warning, or ``check_setup`` reports an
  unconstrained endpoint or any other finding. An input port without an
  input delay, and the endpoints that check_setup lists behind it, pass only
  when every path from the port is timed under a ``set_max_delay`` bound and
  those paths reach every endpoint listed, as the two asynchronous resets'
  bounds do; a line of the report that the script does not read fails it
  (on the sixth routed top, the item failed once the resets' bound was taken
  out of the constraints),
- setup or hold slack is negative anywhere.

Drivers without loads, such as the tile's dummy clock loads and unused input
bits, have no wire and are only counted.

The staging paths of every tile are reported on their own, as design review
finding R7 asks. A read runs from the bank's clock through ``stage_rdata``
into the tile's registers, and a write from the tile's ``stage_*`` registers
into the bank. For each tile the script gives the worst setup and hold slack
of both, the clock arrival at the bank, and the bank's lead over the tile
register of the worst read and write hold paths. A clock arrival is taken
midway between the early and the late arrival at the clock pin. The
specification plans a lead of 60 to 150 ps at SS. The script notes a lead
outside that window, but only the slacks decide the run.

.. list-table:: Reports in ``build/own/flat-timing/ss`` and ``ff``
   :header-rows: 1

   * - file
     - contents
   * - ``staging.txt``
     - staging slacks, bank clock arrival and leads of every tile (ps)
   * - ``clock.txt``
     - insertion delay of ``clk`` at the top's registers, at each tile's
       registers and at the SRAMs (least, mean, largest and spread), then
       OpenSTA's clock skew on timed paths
   * - ``setup_paths.txt``, ``hold_paths.txt``
     - the five worst paths of each path group, with the clock paths expanded
   * - ``setup_endpoints.txt``, ``hold_endpoints.txt``
     - the 50 worst endpoints of each path group
   * - ``annotation.txt``
     - OpenSTA's parasitic annotation report
   * - ``check_setup.txt``
     - OpenSTA's ``check_setup -verbose`` report

You choose the inputs with these environment variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_CORNER``
     - ``SS`` (or ``FF``)
   * - ``FLAT_OUT``
     - ``build/own/flat-timing/ss`` or ``ff``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - ``build/top/final.v``, ``build/top/final.spef``
   * - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF``
     - ``build/tile/final.v``, ``build/tile/views/dwln_tile.spef``
   * - ``FLAT_SDC``
     - ``constraints/dwln_top_func.sdc``
   * - ``FLAT_ESTIMATE``
     - unset

``FLAT_ESTIMATE`` is for development before the top is routed. Set it to a
placed database of the top (``build/top/5_place.odb``), and
``scripts/flat_estimate.tcl`` writes its netlist and the placement estimate
of its wires into ``estimate/`` under the output folder, in place of the
top's routed netlist and parasitics. Such a run says DEVELOPMENT RUN at its
start and in its verdict, and none of its figures counts. Without the variable a
missing top SPEF fails the run.

.. code-block:: text

   FLAT_CORNER=SS sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` (``make own-tile``, ``make own-top``) reads one
level's routed database at one corner, extracts it and reports the insertion
delay of ``clk`` at every register clock pin: earliest, latest, mean and skew.
It fails on a missing file, on a register without an arrival or with an ideal
clock, and on a register more than 5% of the period (46.9 ps) from the mean,
the bound that the port budgets assume. At the top a tile counts as two
registers: its clock pin's arrival plus the tile view's
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and the
latest register behind the pin, which is what the top's tree is balanced
against. The script fails when the view has neither. The staging banks, which
the specification clocks 60 to 150 ps ahead of their tiles, are listed apart
with their arrivals and are outside the bound; flat timing checks their
paths. On the sixth routed top at SS the report read a skew of 367.8 ps with
the tile pins counted as registers, and 175.6 ps counted this way; with a copy
of the tile view whose ``max_clock_tree_path`` was renamed it failed on the
view.

Timing model clock-tree paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff/top_model.tcl`` (``make views``) checks each of the top's
timing models in the session that writes it. That session measures every
register clock pin's arrival after the rising and the falling edge of
``clk`` and ``cfg_clk``, timed as the model's arcs are (derates set aside, no
driving cell), with a tile's pin counted as its arrival plus the tile model's
clock-tree path of the same side and edge. It also reads OpenSTA's
``report_clock_latency -include_internal_latency``. Each
``min_clock_tree_path`` and ``max_clock_tree_path`` of the written model must
lie within 0.5 ps of both the earliest or latest arrival and the report's
latency, and every clock pin of the model must have been measured. A missing
pin, arc, report line or arrival fails the session, and the view target with
it. ``HANDOFF_CHECK_LIB`` makes the session check a given model instead of
writing one. On the FF model that ``write_timing_model`` wrote for the top
after its ECO stage (commit 0923047) the check failed on both edges of
``clk``'s ``max_clock_tree_path``: 237.6 ps rising against 419.8 ps at tile
1's registers; the SS model of that run passed
(``runs/handoff-model-clock.rst``).

Metal spacing
~~~~~~~~~~~~~

The sign-off command's layout deck reads a sample of windows of a die this
large, and misses some gaps at short edges. ``scripts/metal_spacing.py``
(``make spacing-top``, part of ``make own-checks``) therefore measures M3
over the whole top GDS, the tiles' layouts included, against the kit's
18 nm. It reads the layout hierarchically, merges each layer's shapes, and
measures every gap between edges with the Euclidean metric, so a line end,
a jog, a via landing's side or a corner counts as much as a long parallel
run, and a notch inside one polygon is a gap too. Each marker is written to
``build/own/spacing_top/M3.txt`` with its gap and box, and to a KLayout
marker database; a corner gap, which comes as two edge pairs, is one
marker. The check fails on any gap under 18 nm, and fails to run (status 2)
on a missing file, top cell or layer, or a layer without shapes. Where it
finds gaps, ``scripts/spacing_nets.py`` names the nets at each one from the
final DEF (a via's metal takes the nets of the wires it touches) and the
detailed router's markers on M3 beside it.

``make spacing-selftest`` (part of ``make ci``) writes three small layouts.
On the first the check must find four gaps and no more: two line ends'
corners 10 nm apart on both axes (14.1 nm), a line end 15 nm from the side of
a crossing wire, a 12 nm notch inside one polygon, and two placements of one
cell 12 nm apart, beside gaps of exactly 18 nm and a 10 nm gap on M4. The
second is the first without the four gaps and must pass, and the third has
no M3 and must end the check with status 2. With the projection metric in
place of the Euclidean one the self-test failed, since the corner gap was
not found.

On the top rebuilt on 2026-12-27 with 21 detailed-route rounds
(``runs/top-route-spacing.rst``) the check found 14 gaps in a GDS streamed
from the route stage's database (12 of 15 nm and two of 3 nm, smallest
3.0 nm), each between a signal wire and a supply stack's M3 landing, and each
on one of the router's own Metal Spacing markers. The spacing ECO stage
(``flow/top/spacing.tcl``) runs the same measurement on the ECO stage's
database, takes out the 13 stacks at those gaps, and measures again; on the
final GDS ``make spacing-top`` passed, with no gap under 18 nm in
7,201,659 shapes. The check measures gaps
only: where shapes of two nets overlap they merge, so a short is not a
marker; the router's last report holds four shorts on M3, and sign-off's
routing check counts 6 shorts on the final top and its lvs check 3
(``runs/top-eco-signoff.rst``). Layers other than M3 are not measured.
