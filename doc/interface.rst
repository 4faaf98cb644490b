Veleta-DWLN interface
=====================

This document gives every port and register of ``dwln_top`` and ``dwln_tile``,
the transfer rules of each interface, and the outcome wherever two requests
can meet on one register or resource. The arithmetic and the schedule are in
the specification (``doc/plan.rst``).

Top ports
---------

All streams use valid and ready. A beat transfers at a rising edge of ``clk``
at which both are 1. A sender must hold valid and its data until the beat
transfers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1
     - ``clk``
     - activation stream handshake
   * - ``act_data``
     - in
     - 512
     - ``clk``
     - eight columns, one per 64-bit slot (below)
   * - ``wgt_valid``, ``wgt_ready``
     - in, out
     - 1
     - ``clk``
     - weight-load stream handshake
   * - ``wgt_data``
     - in
     - 64
     - ``clk``
     - one beat of a weight record
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk``
     - output stream handshake
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - one channel of a run, pixel p in bits 8p + 7 to 8p
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - 1 on the word of the run's last channel
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 512
     - ``clk``
     - pass-through bus from the vector unit
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 512
     - ``clk``
     - pass-through bus to the matrix engines
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 5.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``cfg_clk``
     - register ring from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``cfg_clk``
     - register ring to the east neighbour
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains; ``scan_out`` is 0 until scan is inserted

Activation stream
~~~~~~~~~~~~~~~~~

Slot t (0 to 7) of a beat is ``act_data[64t+63:64t]``. Its bits 8r + 7 to 8r
hold the INT8 pixel of row r (0 to 6) of the column, and bits 63 to 56 are
reserved and ignored. The order of the beats is fixed by the specification
(activation beat order): by run, then group, column and lane. The block
counts beats itself, so every beat must be sent, and a run is complete only
after its last beat.

``act_ready`` is 1 only while the core is configured, has its layer's weights
and can store the beat. It is 0 from the cycle after an apply is captured,
once the run in progress has received its last beat, until the new layer's
weights are loaded.

Weight-load stream
~~~~~~~~~~~~~~~~~~

``wgt_ready`` is 1 only after an apply has been applied and until the core has
taken exactly C records (7C beats) in channel order. The beat format is given
in the specification (weight records). A weight beat offered at any other
time waits.

Output stream
~~~~~~~~~~~~~

For each run the block sends C words in channel order 0 to C - 1, with
``out_last`` on the last. Element p of a word is the INT8 result of pixel p.
``out_ready`` may be held low for any time. While the output is held, the
block keeps its results and stops taking activation beats once its buffers
are full. No result is lost or reordered.

Pass-through bus
~~~~~~~~~~~~~~~~

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
of exactly two cycles earlier: a beat sampled at edge n appears at the
outputs in the cycle after edge n + 1. The bus has no backpressure, and its
two register stages have no reset, so a beat is never lost to a reset of
either domain. The bus passes data whatever its valid bit is.

Register ring
~~~~~~~~~~~~~

The ring carries one 32-bit frame in each ``cfg_clk`` cycle in which
``ring_in_valid`` is 1. The block has exactly one register on the ring: every
frame leaves on ``ring_out_*`` one ``cfg_clk`` cycle after it arrives, with
its hop count decremented, and ``ring_out_valid`` follows ``ring_in_valid``
one cycle later. The forwarding register has no reset.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - ``HOP``
     - blocks still to pass; the frame is addressed to this block when it
       arrives with ``HOP`` = 0. It leaves with ``HOP`` - 1 modulo 16.
   * - 27
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 26:24
     - ``STATUS``
     - 0 not executed, 1 done, 2 refused busy, 3 refused illegal
   * - 23:16
     - ``ADDR``
     - register address
   * - 15:0
     - ``DATA``
     - write data, or read data on the way back

A frame that arrives with ``HOP`` = 0 and ``STATUS`` = 0 is executed, unless
the configuration registers are in reset, in which case it is forwarded
unexecuted with ``STATUS`` still 0. An executed read returns the register's
value in ``DATA``, and an executed write returns its own ``DATA``. Every
other frame is forwarded unchanged but for ``HOP``.

Registers
~~~~~~~~~

All registers are 16 bits, on ``cfg_clk``. Unused bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0xD700 + L
     - bits 15 to 8 are 0xD7, bits 3 to 0 are ``LANES``
   * - 0x01
     - ``CHANNELS``
     - read, write
     - 96
     - bits 8 to 0: channel count C of the next apply
   * - 0x02
     - ``SHIFT``
     - read, write
     - 0
     - bits 3 to 0: conv output shift of the next apply
   * - 0x03
     - ``APPLY``
     - write
     - 0
     - a write with bit 0 set starts an apply; reads return 0
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - bit 0 ``BUSY``, bit 1 ``CONFIGURED``, bit 2 ``ILLEGAL``
   * - 0x05
     - ``STATS_LOOP``
     - read
     - 0
     - bits 7 to 0: the longest statistics loop seen since the last core reset,
       in ``clk`` cycles
   * - 0x06
     - ``APPLIED``
     - read
     - 0
     - bits 8 to 0: the channel count that the core is running, or 0 while it
       is unconfigured

``BUSY`` is 1 from an accepted apply until the handshake has ended.
``CONFIGURED`` is 1 while the core has an applied configuration, from the
apply until the next core reset. ``ILLEGAL`` is set by an apply refused for
its channel count and cleared by the next accepted one. ``CONFIGURED``,
``STATS_LOOP`` and ``APPLIED`` are copied from the core domain. A read of
them returns a value that the core held at most ten ``cfg_clk`` cycles
earlier.

.. list-table:: Ring accesses
   :header-rows: 1

   * - access
     - status
     - effect
   * - read of any address 0x00 to 0x06
     - 1
     - value returned
   * - write of ``CHANNELS``, ``SHIFT`` or ``APPLY`` while ``BUSY`` is 0
     - 1
     - register written; an ``APPLY`` write with bit 0 set starts an apply
   * - write of ``APPLY`` with bit 0 set and an illegal ``CHANNELS``
     - 3
     - no apply, ``ILLEGAL`` set
   * - write of ``CHANNELS``, ``SHIFT`` or ``APPLY`` while ``BUSY`` is 1
     - 2
     - nothing written
   * - write of ``ID``, ``STATUS``, ``STATS_LOOP`` or ``APPLIED``
     - 3
     - nothing written
   * - read or write of an address above 0x06
     - 3
     - nothing; a read returns ``DATA`` unchanged

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write of ``CHANNELS``, ``SHIFT`` or ``APPLY`` while ``BUSY`` is 1
     - refused with status 2; the pending values are the ones captured
   * - an ``APPLY`` before the previous layer's weights have all transferred,
       or the first beat of a run offered after an ``APPLY`` before
       ``STATUS.BUSY`` has read 0
     - forbidden
   * - an apply during a run
     - captured at once; the run in progress still receives all its beats and
       completes with the old configuration, then ``act_ready`` stays 0 until
       the new layer's weights are in
   * - a weight load while runs are in flight
     - the beats wait (``wgt_ready`` is 0) until the apply has been applied
   * - a core reset during an apply
     - if the request is still raised when the core leaves reset, it is
       captured again and completes; otherwise the core stays unconfigured
       until the next apply. ``BUSY`` reads 1 until the handshake, that
       capture included, has ended
   * - a configuration reset during an apply
     - captured before the reset: completes. Not yet captured: dropped.
       ``BUSY`` reads 1 until the handshake is over, and writes are refused
       with status 2 until then
   * - an access in the first cycle after the configuration reset
     - executed normally
   * - a beat offered in the first cycle after the core reset
     - not taken: ``act_ready`` and ``wgt_ready`` stay 0 until an apply
   * - an output word and a reset
     - a core reset drops every word still in the block

Resets at the ports
~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled at each rising edge of ``clk`` by a two-stage
synchronizer, and must stay low for at least three periods of ``clk``, so
that it is sampled low at two edges at least. ``cfg_rst_n`` must stay low for
at least two periods of ``cfg_clk``. Let edge F be the first edge at which ``rst_n`` is sampled 0
and edge R the first later edge at which it is sampled 1. The core is in
reset in the cycles that follow edges F + 1 to R + 1. ``act_ready``,
``wgt_ready`` and ``out_valid`` are 0 in all of these cycles, so no handshake
completes at edges F + 2 to R + 2. ``cfg_rst_n`` is handled in the same way
on ``cfg_clk``: frames that arrive at edges F + 2 to R + 2 of ``cfg_clk`` are
forwarded unexecuted.

Tile ports
----------

The tile ports all run on ``clk``. Every input but ``stage_rdata``,
``norm_ready`` and the scan ports is registered inside the tile near its pin,
and every output but the scan ports leaves a register near its pin. ``scan_en`` goes to every scan
enable and clock-gate test pin through buffers only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, active low, from the top's synchronized reset
   * - ``feed_valid``, ``feed_ready``
     - in, out
     - 1
     - activation column handshake
   * - ``feed_lane``
     - in
     - 2
     - lane of the column, attached by the top's feeder
   * - ``feed_data``
     - in
     - 56
     - the column's seven pixels, row r in bits 8r + 7 to 8r
   * - ``param_req``
     - out
     - 1
     - one-cycle request for the tile's next weight record
   * - ``param_valid``, ``param_data``
     - in
     - 1, 64
     - the record's seven beats, in order, after a request
   * - ``stage_ce``, ``stage_we``, ``stage_addr``, ``stage_wdata``
     - out
     - 1, 1, 8, 128
     - the staging bank's chip enable, write enable, address and write data
   * - ``stage_rdata``
     - in
     - 128
     - the staging bank's read data, one cycle after a read
   * - ``psum_valid``, ``psum_pixel``
     - out
     - 1, 4
     - a pixel's partial sums are presented
   * - ``psum_sum``, ``psum_sq``
     - out
     - 22, 36
     - sum of x (signed) and of x squared (unsigned) over the tile's channels
   * - ``stat_valid``, ``stat_pixel``
     - in
     - 1, 4
     - a pixel's statistics are broadcast
   * - ``stat_mean``, ``stat_rstd``, ``stat_shift``
     - in
     - 24, 16, 5
     - mean8, rstd and rsh of the pixel
   * - ``norm_valid``, ``norm_ready``
     - out, in
     - 1
     - normalized result handshake
   * - ``norm_data``
     - out
     - 32
     - four INT8 results of one channel, pixels 4q to 4q + 3, lowest pixel
       in bits 7 to 0
   * - ``cfg_groups``, ``cfg_shift``
     - in
     - 5, 4
     - K = C / G and SHIFT of the applied configuration; static while runs
       are in flight
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - eight scan chains

Tile transfers
~~~~~~~~~~~~~~

Feed columns arrive in the activation beat order of one tile: the lane is
attached by the top, and the tile counts columns and groups itself. The tile
requests records in its own channel order n = 0, 1, ... K x L - 1 of each
run, with at most one request outstanding: ``param_req`` pulses for one cycle
and the top answers with exactly seven ``param_valid`` beats, beat 0 first,
before the tile requests again. The tile sends partial sums in pixel order,
one pixel at a time, and receives statistics in the same order. It sends
normalized beats in its channel order n, and for each channel in the order
q = 0 to 3. A beat transfers at an edge at which ``norm_valid`` and
``norm_ready`` are both 1, so ``norm_ready`` reaches the tile's output
register enable without a register of its own. The top drives the same
``norm_ready`` to all eight tiles, because tiles held apart by separate
readies drift out of step and the statistics unit then waits for a pixel
that a stalled tile cannot send.

The staging bank holds two runs, the halves starting at words 0 and 128.
Within a half, channel n has its pixels 0 to 7 at word 2n and pixels 8 to 15
at word 2n + 1, pixel p in bits 16 (p mod 8) + 15 to 16 (p mod 8). gamma and
beta of channel n lie at word 96 + n / 4, bits 32 (n mod 4) + 15 to
32 (n mod 4) for gamma and the next 16 bits for beta.
