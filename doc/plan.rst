Veleta-DWLN specification
=========================

Veleta-DWLN runs the 7x7 depthwise convolution of a ConvNeXt-style layer and
then normalizes every output pixel over its channels, ahead of the pointwise
expansion. Two engines sit in the NPU, one beside each matrix-engine cluster.
The block is hardened in ASAP7 for a 937.5 ps core clock as two levels: the
tile ``dwln_tile``, hardened once and placed eight times, and the top
``dwln_top``, which holds the 14 SRAM macros, the shared units and the eight
tile instances.

This document is the specification. The ports, registers and transfer rules
are in the interface specification (``doc/interface.rst``), and the reference
model in ``model/dwln_model.py`` follows both bit for bit.

Data flow
---------

A run is 16 adjacent output pixels of one image row, over all C channels of
the layer. The build parameter ``LANES`` (L, 2 or 3) is set in
``rtl/dwln_params.vh``, which both levels and the testbench include. This
build has two lanes, because the first synthesis put a three-lane tile at
about 44,000 cells against the 26,000 planned, and two lanes come nearer
(runs/synthesis-lanes.rst). A
channel group is G = 8 x L channels, one per lane of the eight tiles. Channel
c belongs to group k = c / G and is computed by tile t = (c mod G) / L in lane
l = c mod L. A run has K = C / G groups. Legal channel counts are the
multiples of G from 96 to 384, so K runs from 4 to 16 at three lanes and from
6 to 24 at two.

For each channel of a run the block receives 22 input columns of seven INT8
pixels (columns 0 to 21, rows 0 to 6). Output pixel p (0 to 15) of channel c
is

.. code-block:: text

   acc(c, p) = bias(c) + sum over i, r in 0..6 of W(c, r, i) * X(c, p + i, r)

where W(c, r, i) is the weight in row r and column i of the channel's 7x7
kernel. The accumulator is 26 bits wide and never overflows.

Every lane holds seven window column slots and a 49-entry weight register, and
works on one window column a cycle, so that an output pixel takes seven cycles
and a channel 112. The lane has three pipeline stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - select
     - picks the window column and weight column of the step and registers them
   * - multiply
     - seven 8 x 8 products, registered
   * - accumulate
     - seven-way sum added to the accumulator, which starts from the bias at
       step 0 of each pixel

All lanes of all tiles advance together: a step is taken only when every lane
of the tile has the window column that it needs. Each lane has a column
buffer of four columns ahead of its window, and a shadow weight register that
receives the next channel's record while the current channel is computed. At
the first step of a channel the shadow is copied into the working weight
register in one cycle. The activation beats arrive in the order of
`Activation beat order`_, which keeps the column buffers supplied without a
stall, so the steps of a run of C channels take 16 x 7 x C / G = 14C / L
cycles: 448 at C = 96 and 1792 at C = 384 with three lanes, against the
requirement's bound of 15C / L (480 and 1920). A group change costs no cycle.
A run change costs a few, because a tile asks for the first record of a run
only once that run's first beat has arrived, so that a layer change never
fetches the old layer's records. The margin of C / L cycles covers that and
the pipeline refill at a layer start.

The INT16 conv output is

.. code-block:: text

   x(c, p) = sat16(rne(acc(c, p), SHIFT))

with SHIFT from the configuration (0 to 15). Each tile writes its outputs to
its staging bank, together with gamma and beta of each of its channels, and
sums x and x squared over its own channels for each pixel. When the last
channel of a pixel is done, the tile presents that pixel's pair of partial
sums to the statistics unit, one pixel every seven cycles. The statistics
unit adds the eight tiles' sums, computes mean and reciprocal standard
deviation, and broadcasts them to every tile. Once all 16 pixels of a run
have their statistics, each tile reads its staged outputs back in channel
order, normalizes one value a cycle and sends INT8 results, four pixels of a
channel a beat, to the reorder unit. The reorder unit gathers each channel's
16 results into one 128-bit word, buffers the words in two 256 x 128 macros
used as one circular buffer of 512 words, and streams them out in channel
order.

Runs overlap: while run n + 1 is convolved, run n is normalized and run n - 1
drains from the reorder buffer. The staging bank holds two runs and the tile
holds the statistics of one run. To keep the statistics of run n in place
until its normalization ends, the lanes of a tile do not take the first step
of group K - 1 of run n + 1 until the tile has sent the last normalized beat
of run n. The first statistics of run n + 1 can only follow that step, so
they never overwrite entries still in use, whatever the output backpressure
does. Without backpressure the condition is met long before it is tested: at
C = 96 normalization of run n ends about 150 cycles before group K - 1 of
run n + 1 starts.

Activation beat order
~~~~~~~~~~~~~~~~~~~~~

Every beat of run n precedes every beat of run n + 1. Within a run, the beats
are ordered by group k, then column j, then lane l:

.. code-block:: text

   for k in 0 .. K-1:
     for j in 0 .. 21:
       for l in 0 .. L-1:
         one beat; its slot t (0..7) carries column j of channel k*G + t*L + l

A run is 22 x L x K = 2.75C beats. The block attaches the lane of each beat
itself by counting, so the stream carries pixels only. A trace of this order
through the lane buffers, at one beat a cycle, shows no stall after the
first seven columns of a layer, with lanes that advance together and a
column buffer of four. A buffer of two is enough at two lanes, but at three
lanes it stalls every group start by four cycles, because the group's first
seven columns are all needed within seven cycles of its start.

Weight records
~~~~~~~~~~~~~~

Each channel has a 448-bit record of seven 64-bit beats. Beat i (0 to 6)
holds weight column i in its low 56 bits (row r in bits 8r + 7 to 8r) and
byte i of the 56-bit field {beta[15:0], gamma[15:0], bias[23:0]} in bits
63 to 56, so that beats 0 to 2 carry the bias, beats 3 and 4 gamma and beats
5 and 6 beta, low byte first.

The four parameter macros hold the records of one layer. Macro m holds the
records of tiles m and m + 4. The record of channel c is stored in macro
m = t mod 4, with t = (c mod G) / L, at words 2a and 2a + 1, where
a = 48 x (t / 4) + n and n = k x L + l is the channel's index inside its
tile. Word 2a holds record bits 255 to 0 and word 2a + 1 holds bits 447 to
256, with its upper 64 bits zero. At C = 384, 192 of the 256 words are used.

Fixed-point formats
-------------------

``rne(v, s)`` is v / 2^s rounded to the nearest integer, ties to even; for
s = 0 it is v. ``sat24``, ``sat16`` and ``sat8`` clamp to the signed 24-bit,
16-bit and 8-bit ranges. A name ending in 8 is a fixed-point value with 8
fraction bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - conv accumulator
     - bias + 49 products
     - signed 26 bits
   * - conv output x
     - sat16(rne(acc, SHIFT))
     - INT16
   * - tile partial sums
     - sum of x and sum of x^2 over the tile's C / 8 channels
     - signed 22 bits, unsigned 36 bits
   * - block sums S1, S2
     - sums of the eight tiles' partial sums
     - signed 25 bits, unsigned 39 bits
   * - reciprocal of C, R
     - rne(2^24, C) as an exact rational rounding (table below)
     - unsigned 18 bits
   * - mean8
     - sat24(rne(S1 x R, 16))
     - signed 24 bits
   * - msq8
     - rne(S2 x R, 16)
     - unsigned 39 bits
   * - sq8
     - rne(mean8 x mean8, 8)
     - unsigned 39 bits
   * - var8
     - msq8 - sq8, clamped at 0
     - unsigned 39 bits
   * - v8
     - var8 + 1 (epsilon is 2^-8)
     - unsigned 40 bits

The mean is clamped because R is rounded up for some counts. A pixel whose x
are all -32768 then gives rne(S1 x R, 16) up to 80 below -2^23 (16 below at
C = 96, 64 below at C = 384).

Reciprocal of the channel count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R is 2^24 / C rounded to the nearest integer. Only legal counts are ever
applied, so the table holds only those:

.. list-table::
   :header-rows: 1

   * - C
     - R
     - C
     - R
   * - 96
     - 174763
     - 256
     - 65536
   * - 112
     - 149797
     - 264
     - 63550
   * - 120
     - 139810
     - 272
     - 61681
   * - 128
     - 131072
     - 288
     - 58254
   * - 144
     - 116508
     - 304
     - 55188
   * - 160
     - 104858
     - 312
     - 53773
   * - 168
     - 99864
     - 320
     - 52429
   * - 176
     - 95325
     - 336
     - 49932
   * - 192
     - 87381
     - 352
     - 47663
   * - 208
     - 80660
     - 360
     - 46603
   * - 216
     - 77672
     - 368
     - 45590
   * - 224
     - 74898
     - 384
     - 43691
   * - 240
     - 69905
     -
     -

At three lanes the legal counts are 96, 120, 144 and so on in steps of 24; at
two lanes 96, 112, 128 and so on in steps of 16.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The reciprocal standard deviation is 1 / sqrt(v8 / 256), computed from a
64-entry seed and one Newton step:

1. Let b be the position of the leading one of v8 (0 to 38) and e = b / 2,
   rounded down. The mantissa v8 / 4^e lies in [1, 4).
2. The seed index is idx = 32 x (b mod 2) + f, where f is the five bits of v8
   below its leading one (bits b - 1 to b - 5, with zeros below bit 0 when
   b < 5).
3. y0 = SEED[idx], an unsigned 16-bit value with 15 fraction bits.
4. a = rne(y0 x y0, 15).
5. q = rne(v8 x a, 2e), the product of the mantissa and y0^2 with 15
   fraction bits.
6. y1 = rne(y0 x (3 x 2^15 - q), 16).
7. The result is rstd = y1 and rsh = 11 + e, which stand for the value
   y1 x 2^-rsh. rstd lies in [16384, 32768] and rsh in [11, 30].

SEED[idx] is 2^15 / sqrt(m) rounded to the nearest integer, where m is the
midpoint of the index's mantissa interval: m = (1 + (f + 0.5) / 32) for
idx < 32 and m = 2 x (1 + (f + 0.5) / 32) for idx >= 32. The table is
generated by ``model/dwln_model.py --seed-table``, which also writes
``rtl/dwln_rsqrt_seed.vh``.

Normalization
~~~~~~~~~~~~~

For a value x of channel c at pixel p, with that pixel's mean8, rstd and rsh,
and the channel's gamma and beta (both INT16 with 8 fraction bits):

.. code-block:: text

   d8 = 256 x x - mean8                         signed 26 bits
   z8 = sat16(rne(d8 x rstd, rsh))              signed 16 bits, 8 fraction bits
   y  = sat8(rne(z8 x gamma + 256 x beta, 16))  INT8

Run schedule and throughput
---------------------------

The lanes of a tile share one step controller. In every cycle in which each
lane's next window column is present and the pipeline may advance, the
controller takes one step: step i (0 to 6) of pixel p (0 to 15) of group k
selects the window column p + i and weight column i. A window slot is freed
when its column is selected for the last time: column j <= 15 at step 0 of
pixel j, and column j > 15 at step j - 15 of pixel 15. The next column from
the lane's buffer enters the freed slot in the following cycle.

At the first step of each group the shadow weights and bias become the
working ones. If the shadow has not been filled yet, or if the protection
rule of `Data flow`_ holds the first step of group K - 1, the controller
waits.

.. list-table:: Run interval
   :header-rows: 1

   * - L
     - C
     - K
     - cycles of steps per run
     - bound 15C / L
     - margin
   * - 2
     - 96
     - 6
     - 672
     - 720
     - 48
   * - 2
     - 384
     - 24
     - 2688
     - 2880
     - 192
   * - 3
     - 96
     - 4
     - 448
     - 480
     - 32
   * - 3
     - 384
     - 16
     - 1792
     - 1920
     - 128

Statistics loop
~~~~~~~~~~~~~~~

From the cycle in which the last tile presents a pixel's partial sums at its
port to the cycle in which that pixel's statistics are registered in every
tile, at most 24 cycles may pass. The top measures the largest figure seen
since its last core reset and reports it in the ``STATS_LOOP`` register.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - tile port to spine column register
     - 1
   * - spine column to centre
     - 1
   * - eight-way sum of x and x squared
     - 3
   * - mean and mean square, multiply by R
     - 3
   * - square of the mean, variance, clamp and epsilon
     - 4
   * - leading-one position, seed lookup
     - 2
   * - Newton step (two multiplies) into the result registers
     - 6
   * - centre to spine columns to tile registers
     - 2
   * - total
     - 22

Partial sums arrive one pixel every seven cycles, so the statistics unit
shares one multiplier between S1 and S2 and another between the two
multiplies of the Newton step. The rounded square a of each seed is read from
a second 64-entry table, which the RTL derives from the seed table when it is
elaborated, so the Newton step needs no multiply for it. A stage holds at most
one product per operand nibble, a sum of three rows or one carry-propagate
addition, so that it takes about 600 ps at SS and leaves the rest of the clock
for the wires of the spine.

Configuration, resets and apply
-------------------------------

The configuration registers sit on ``cfg_clk`` at the west end of the spine.
The core holds a pending copy and an applied copy on ``clk``. An apply moves
the register values into the core by a four-phase request and acknowledge:

1. A ring write of 1 to ``APPLY`` with a legal ``CHANNELS`` raises the
   request. From then on, ring writes to ``CHANNELS``, ``SHIFT`` and
   ``APPLY`` are refused with the busy status until the handshake is over.
   An illegal channel count refuses the apply itself, sets ``STATUS.ILLEGAL``
   and raises no request.
2. The core synchronizes the request, copies the register values into its
   pending copy within four ``clk`` cycles of the synchronized request, and
   raises the acknowledge.
3. The configuration side drops the request once it sees the acknowledge, and
   the core drops the acknowledge once it sees the request low. ``STATUS.BUSY``
   falls when the configuration side sees the acknowledge low.

A core reset never drops the acknowledge while the request is raised, so
``BUSY`` falls once a handshake. The configuration side shows the core no
request while ``cfg_rst_n`` is low or its synchronized reset is active, so
that flops which the reset has not yet cleared never reach the core.

A captured pending copy is applied at the core's next idle point. The core
stops accepting activation beats at the next run boundary, waits until every
run in flight has left on the output stream, applies the copy, and then takes
exactly C weight records on the weight-load stream. Only then does it raise
``act_ready`` for the new layer. Every layer therefore starts with an apply
followed by its weights, and an activation of a new layer can never meet the
old layer's configuration or weights.

``wgt_ready`` rises at most eight ``clk`` cycles after the later of the
capture and the transfer of the old layer's last output word. ``act_ready``
rises at most eight ``clk`` cycles after the last weight beat. ``BUSY`` reads
1 in at least the two frames that follow the ``APPLY`` frame, and falls within
eight ``cfg_clk`` cycles of it unless a core reset meets the handshake.

.. list-table:: Resets of one domain alone
   :header-rows: 1

   * - event
     - outcome
   * - core reset (``rst_n``) alone
     - every run in flight is dropped, ``act_ready``, ``wgt_ready`` and
       ``out_valid`` fall, and the core returns to its default configuration
       and reports itself unconfigured. It keeps ``act_ready`` and
       ``wgt_ready`` low until the next apply. The configuration registers
       keep their values. A request that is still raised when the core leaves
       reset is captured again and completes.
   * - configuration reset (``cfg_rst_n``) alone
     - the registers return to their defaults and the core keeps its applied
       configuration and its traffic. A request that the core had already
       captured completes; one that it had not captured is dropped. Ring
       frames addressed to this block are forwarded unexecuted while the
       registers are in reset.
   * - either reset
     - the pass-through stages and the ring's forwarding register have no
       reset, so the neighbours' traffic is never lost.

Every default is legal: C = 96 and SHIFT = 0.

Both resets are asynchronous inputs. Each is sampled by a two-stage
synchronizer on its own clock, and the logic behind it is reset synchronously
from the synchronizer's output, because no ASAP7 scan flop has an
asynchronous reset. The tiles receive a registered copy of the synchronized
core reset, which they register once more at their boundary.

Floorplan and clocking
----------------------

The die is about twice as wide as tall. Tiles 0 to 3 form the north row and
tiles 4 to 7 the south row, which is mirrored about the x axis, so that every
tile faces the horizontal spine between the rows with its port edge. The
spine holds all 14 macros and most top logic. Under tile column m it holds
staging bank m, staging bank m + 4 and parameter macro m. The feeder,
reorder unit, statistics unit and output logic sit in the centre of the
spine, and the configuration block and the ring hop at its west end. The two
reorder macros face each other across the reorder unit, so that its write
data reaches both without crossing either.

``clk`` enters at the north centre. Each tile has its own clock tree, and the
top's tree is balanced against the tile's insertion delay from its timing
view. Parameter and reorder macros are tapped ahead of the top registers
that drive them. Each staging bank is tapped 60 to 150 ps ahead of its tile's
registers at SS: more lead fails the read hold at SS, less fails the write
hold at FF. ``cfg_clk`` clocks only the ring hop and the configuration
registers.

The sizes and margins of the floorplan are derived in
``doc/floorplan.rst``.

Tile boundary
~~~~~~~~~~~~~

Every data input of the tile has a transition budget of 80 ps at every
corner, a quarter of the 320 ps slew limit. The top must deliver each net
into a tile pin within it. The tile's timing views carry the budget as the
pins' ``max_transition``, so the top's repair buffers a long wire into a tile,
and sign-off's slew check at the top reports one that misses.

The views hold one value for each constraint, so they are characterized twice
from the routed tile, and each check takes the edge that is worse for it.
Setup constraints come from an 80 ps input edge and hold constraints from a
sharp one. Against the other edge, the budget edge adds 16.5 to 21.6 ps to the
setup constraints at SS, and the sharp edge adds 19.5 to 24.5 ps to the hold
constraints.

The view-based worst slacks at the top and those of flat timing must agree
within 10 ps for setup and for hold. Flat timing times the tile's own cells
behind the top's real wires, and hold inside a block reads a few picoseconds
worse there than in the block alone.

The tile's own constraints still drive its inputs from a BUFx4 cell, whose
edge at the pins is sharper than the budget. Timing the tile itself at the
budget edge needs a rebuilt and re-signed tile, which has not been done.

Outline
~~~~~~~

Both outlines follow from the synthesized cell areas after scan replacement.
The tile's core is its cell area over 0.60, with the aspect ratio of 1.5 and a
margin of 0.54 um to the die edge. The top's die is the area of the tiles, the
macros and their halos plus the top's own cell area over 0.52. The tiles in
two rows of four, with channels of 4, 3 and 4 um between them, fix the width,
and the spine between the rows is as tall as the macros, a 6 um routing band
above and below them (counted as their halo) and 1 um. The top's free area then comes out within 1% of the figure that 0.52
asks for.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cell area after scan replacement
     - 5,433.5 um2 (35,012 cells)
     - 6,307.3 um2 (42,008 cells, the 513 pass-through repeaters included)
   * - area asked for at the utilization target
     - 9,055.8 um2 of core (0.60)
     - 12,129.4 um2 of free rows (0.52)
   * - tiles, macros and halos
     - none
     - 99,363.0 + 11,417.7 um2
   * - core
     - 116.478 x 77.760 um = 9,057.3 um2
     - 11,893.6 um2 free, 53.0% used
   * - die
     - 117.558 x 78.840 um = 9,268.3 um2
     - 481.302 x 254.880 um = 122,674.3 um2

The figures are printed by the floorplan stages (``make tile-floorplan`` and
``make top-floorplan``): the tile's at commit 80afeda, the top's at commit
43cc72b. The top's floorplan puts a
repeater for each pass-through bit in a 3 um channel between tiles 1 and 2
(and 5 and 6), where the plan had a 2 um channel with no cells
(``doc/floorplan.rst``, "Tiles and channels"). The die of the top is 1.89
times as wide as tall.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3365371, whose ``rtl/`` both levels are built
from. A later change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The feeder's two clock gates and the parameter store's beat gate open
       on registered conditions that cover every load: the port ready, and
       for the skid register a full main register. The skid register and the
       beat registers take the port whenever their gate is open, since they
       are read only while their valid flag records an accepted beat. The
       main register loads whenever it is empty or emptied in the cycle, so
       its select waits only for the tiles' ``feed_ready``.
     - The top's clock-tree stage timed the gates' enables 93, 105 and 41 ps
       short at SS: a gate's clock arrives about 290 ps ahead of its
       registers', and the enables waited for ``act_valid`` or
       ``wgt_valid``, whose budget is 470 ps, and for the tiles'
       ``feed_ready``. With the gates opened early and the loads chosen by
       multiplexers on the same conditions, the next clock-tree stage read
       the skid multiplexers' select 65 ps short. The function is unchanged;
       the bench passes as before.
   * - The reciprocal square root's ``exponent`` register carries
       ``(* fsm_encoding = "none" *)``, so that synthesis keeps its binary
       encoding.
     - Sign-off's ``rtl`` check of the routed top found ``exponent[4:1]``
       different from the RTL and ``rshift`` without a partner. Yosys's FSM
       pass had taken ``exponent`` for a state register and recoded it one-hot
       in 20 flops that reuse its name. The function is unchanged.
   * - The Newton step's first row sum ``newton_sum0`` has 49 bits in place of
       55: its three rows are below 2^40, 2^44 and 2^48, so the sum is below
       2^49. The second row sum keeps 55 bits as ``newton_sum1``.
     - Sign-off's ``rtl`` check of the third routed top found
       ``newton_sum[0][54:49]`` and ``newton_operand[16:11]`` different from
       the RTL, with a counterexample. Those six sum bits are 0 after any
       clock, and Yosys synthesis of the module alone gives the same 408
       flops for both versions, so synthesis had made them constants. The
       check starts the RTL's registers from any value, and from a start with
       them at 1 the operand bits that they reach through the rounded product
       differ. The function is unchanged; the bench passes as before, and
       the ``rtl`` check passes on the fourth routed top, built from this
       RTL (``runs/top-route-fourth.rst``).
