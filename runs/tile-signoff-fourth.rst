Fourth whole sign-off run of the tile: the ECO stage
====================================================

The routed tile of the third run (flow of adbc91f through routing) went
through the new ECO stage (``flow/tile/eco.tcl``, commit 20db867) on
2026-12-22, then the final stage, the views and the GDS, and a whole
``signoff run`` of ``signoff/dwln_tile.toml`` (4 jobs, 23 minutes, started
22:41). Every check passed except slack and electrical, which failed only
because their pending rows still stood ("nothing fails under the pending row:
remove the row"), and record, whose setup and hold figures had moved. The
rows were removed, and ``--only slack,electrical,record --record`` renewed
the figures in ``runs/signoff.csv``. A second whole run (``make signoff-tile
JOBS=4``, started about 00:02 on 2026-12-23, commit 32c3d51 with the top's RTL changes
of the next commit in the working tree, which the tile does not read) ended
``SIGNOFF PASS dwln_tile: 27 passed``, record included; frozen, macros,
antenna, rebuilt, levels, goals and faults do not apply to the tile.

The ECO stage
-------------

The stage reads the routed database, extracts it and annotates the SPEF in
the timer as sign-off does, and repairs on those wires: ``repair_design``
with a 20% slew margin, then hold with the HB delay cells at a 10 ps margin
in the functional mode and in shift mode. New and resized cells are
legalized with every other cell locked, and the global route is finished
incrementally.

- On the extracted wires the stage read setup +24.8 ps and hold -17.6 ps, the
  figures of the third sign-off run.
- repair_design buffered the one net over the slew limit (the BUFx5 on 99
  loads in the normalizer); hold repair found 183 endpoints under the margin
  and added 186 cells. 740 nets were touched.
- Detailed routing with the old wires in place does not reroute only the
  touched nets: its first pass ended with 432,634 violations and was
  stopped. The stage therefore takes up every signal wire and keeps the
  guides; the detailed route then took about 25 minutes on 8 threads and
  ended with 0 violations.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - setup slack, SS
     - +24.8 ps
     - +47.0 ps
   * - hold slack, worst of both modes and corners
     - -17.6 ps (FF)
     - +9.2 ps (FF, shift)
   * - slew over the 320 ps limit
     - 46 pins, worst 364.8 ps
     - none
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cell area
     - 5,918 um2
     - 5,937.4 um2 (65.9% of the core)
   * - power, TT
     - 11.38 mW
     - 11.38 mW
   * - IR drop
     - not in that record
     - 0.21% (1.48 mV)
   * - mean clock arrival at SS, skew
     - 246 ps, 49.4 ps
     - 245.9 ps, 48.7 ps

The figures come from ``build/signoff/dwln_tile/report.json`` of these runs; the
second read the same slack, 11.41 mW and 0.21% of IR drop.
The flow's final stage read setup 0.0 ps or better and hold +9.6 ps at FF,
+8.4 ps in shift mode.

Own checks on the tile after the ECO stage
------------------------------------------

Run on 2026-12-23 with ``make own-tile`` and ``make scan-shift`` on the final
database and netlist of this layout:

- bit slices (``scripts/slice_report.tcl``): 3,108 scripted flops (window
  1,232, weight 1,568, accumulator 52, normalize 256), none missing, none
  beyond 1 um of its site: pass;
- SLVT share: 5,276 of 37,654 cells, 14.0%, against 35%: pass;
- clock report at SS: insertion delay 241.2 to 295.4 ps, mean 266.3 ps,
  skew 54.2 ps, every register within 29.2 ps of the mean (bound 46.9 ps);
  at FF: 146.6 to 200.9 ps, mean 165.0 ps, skew 54.3 ps, within 35.8 ps;
- scan shift: 8 chains, 7,408 flops, longest 926, 0 mismatches: pass.
