Top power grid: straps that reached nothing
===========================================

The first grid had M5 and M6 straps in the spine and connected M6 to the M8 and
M9 mesh. pdngen stopped in its channel repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (36.5490, 65.1560) - (51.5130, 157.6280) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west, so no via joins them, and the spine's straps
reached no mesh. The grid now joins M5 to M8 by stacked vias through M6 and
M7, with a cut pitch of 0.078 um, and keeps the M6 straps on the M5 straps.
pdngen keeps core straps off the tiles on M6 by itself, so the tile rows keep
M6 free for the pass-through bus.

The second stop came from the halos:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (418.8780, 88.5510) - (427.4100, 89.6490) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen ends its straps at a macro's halo. The row next to a tile's halo then
had rails and no strap over them, wherever the halo was, 0.27 or 1.08 um. The
floorplan now takes the halos off once they have cut the rows. pdngen also
made pins of every grid shape at the die's edge, on M1, M2, M6 and M8; the
grid stage keeps only the M9 shapes as supply pins.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - supply pins
   * - M6 joined to M8
     - PDN-0179 on M6
     -
   * - M5 joined to M8, halos kept
     - PDN-0179 on M2 beside the tiles
     -
   * - M5 joined to M8, halos dropped
     - all shapes connected on VDD and VSS
     - 1,816 shapes on five layers
   * - supply pins on M9 only
     - all shapes connected on VDD and VSS
     - 240 shapes on M9

On the tile's own abstract pdngen warns of nothing. The static drop has not
been analysed yet.
