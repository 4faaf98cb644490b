Top placement: units in the spine gaps and the scan outputs
===========================================================

With every unit in its gap, the placed top first missed its setup target by
351 ps. The worst path ran from the reorder gather of tile 2, in the gap of
column 2, to the reorder unit in the centre and back out to the gather of tile
7 before it ended on ``norm_ready``:

.. code-block:: text

   u_reorder/g_tile[2].u_gather/word_valid$_SDFF_PN0_/QN   64.0
   u_reorder/_3299_/Y (OR4x1_ASAP7_75t_SL)                490.0
   u_reorder/g_tile[7].u_gather/wire78/Y (BUFx6f)          791.5
   u_reorder/norm_ready[6]$_SDFF_PN0_/D                   1228.0   -350.9 slack (VIOLATED)

The reorder unit's ready logic reads all eight gathers in one cycle, so the
gathers moved from the column gaps to the centre gap with the reorder unit.
That removed the reorder and distributor paths from the failures and left the
statistics unit's arithmetic (-254 ps), which the RTL has since re-pipelined.

The run on the tile's own abstract (117.558 x 78.840 um) and the two-lane RTL
then failed only at the scan outputs, by 87 ps in the functional mode, where
they have half the core period. Tile 7 drove them unbuffered over 300 um to
the south centre:

.. code-block:: text

   g_tile[7].u_tile/scan_out[4] (dwln_tile)   62.5 fF   313.3   224.0
   scan_out[4] (out)                                    968.2   528.0   -87.3 slack (VIOLATED)

The scan outputs now sit on the south edge straight below tile 7's scan
outputs. The first floorplan on that tile also put staging bank 6 23 um past
its tile, because the centre logic takes 104 um of spine; columns 2 and 3 now
mirror columns 0 and 1, staging banks first.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - failing endpoints
   * - gathers in the column gaps (provisional tile)
     - -350.9
     - -26,760
     - -7.3
     - 253
   * - gathers with the reorder unit (provisional tile)
     - -254.3
     - -17,557
     - -6.3
     - 184
   * - tile abstract, re-pipelined statistics
     - -87.3
     - -559
     - -2.9
     - 8
   * - scan outputs below tile 7
     - +34.7
     - 0
     - -2.9
     - 0

Tile 0's scan inputs then missed by 8.9 ps in the functional mode, at the
end of a 350 um wire from the east end of chain 7. A false path to them would
have needed a proof, so the last lockup latch of each chain moved to tile 0's
scan input, where the long wire lies ahead of it. That first left
``pt_out_valid`` at 29.9 ps. The chain's last flop was stage 2's valid flop,
and the latch after it carried that flop's name, so the placement held the
flop's output as a bus net, unbuffered, with a 350 um scan wire and a 710 ps
slew. The latches now carry names of their own, and only the bus's data and
driver nets are held, which brought ``pt_out_valid`` back to 257 ps.

The last run's worst setup path ends on ``u_reorder/held_words[6]``, from tile
3's ``norm_valid``. The worst hold paths (-2.9 ps) run from the ring inputs to
the ring hop at zero input delay, before any clock tree, and are for the
clock-tree stage's hold repair. The tile paths are timed by the tile's SS
Liberty, so paths inside the tile are not part of these figures.
