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

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained streams at C = 96 and C = 384 with pass-through traffic in
       every cycle, and the figures that the locked goals read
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
   * - ``test=corner``
     - the ``corner``, ``c120_negvar`` and ``seed_sweep`` cases
   * - ``test=ring``
     - refused writes, an illegal channel count, read-only and unknown
       addresses, the ID register and the single hop
   * - ``test=layer_change``
     - an apply captured while a run is still being sent, and a weight beat
       offered while runs are in flight

Every run also asserts that no handshake completes in the reset window of the
interface specification. The figures of the ``workload`` run at two lanes are
given in the README with the commit that made them.

Mutants and coverage
--------------------

The sign-off command's mutation check catches 27 of 30 mutants drawn over all
modules and 18 of 20 in control logic (it needs 26 and 14), and the runs
cover every line of the RTL and 510 of its 511 branches. These figures come
from signoff runs of ``--only mutants`` and ``--only coverage`` on the RTL of
commit 4d2b65c. The branch that no run reaches is the positive clamp of the
mean: R never exceeds 2^24 / C by enough to lift 256 x 32767 past 2^23 - 1,
so only the negative clamp can act. These surviving mutants change nothing
at the ports, so no test written from the specification can catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it shows nowhere
   * - ``accumulate_enable`` of the step controller not reset
     - it is 0 from the second reset cycle on, and the first step after a
       reset loads the bias over whatever it wrote
   * - ``last_south`` of a parameter distributor stuck at 1
     - the two tiles that share a macro get fixed priority instead of taking
       turns, and with one request outstanding per tile neither can starve;
       the runs are identical cycle for cycle
   * - bit 3 of the ``STATS_LOOP`` snapshot stuck at 0
     - the loop is a fixed pipeline of 22 cycles, so the register only reads
       0 or 22, whose bit 3 is 0
   * - ``beat_valid`` of a tile's feed port stuck at 0 (control draw)
     - adds a cycle of latency in one tile's feed, within the throughput
       margin; not simulated
   * - ``sample_valid`` of the partial-sum unit stuck at 1 (control draw)
     - writes one partial sum just after reset that the first group
       overwrites; not simulated

Checks of the project's own
---------------------------

The sign-off command does not trace scan chains or look for unknown values,
so the project has two short simulations of its own. ``scripts/reset_xcheck``
runs a four-state Icarus simulation of the whole top in which no control
output may be unknown after reset. ``scripts/scan_shift`` shifts a pattern
through every chain of a stitched netlist and checks it at every scan output.
