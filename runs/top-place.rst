Top placement
=============

The top was placed twice on its designed floorplan, with the tiles as hard
blocks timed by the tile's Liberty at SS and the 14 SRAMs in the spine.

.. list-table::
   :header-rows: 1

   * - run
     - tile outline
     - WNS
     - TNS
     - hold
   * - first
     - provisional, three lanes, 131.5 x 88.0 um
     - -254.3 ps
     - -17,557 ps
     - -6.3 ps
   * - second
     - the two-lane tile's abstract, 117.6 x 78.8 um
     - -87.3 ps
     - -559 ps
     - -3.9 ps

Before the first of these, the placement of the first statistics unit missed
by 657 ps, with all of the 400 worst endpoints in that unit, whose stages
took 810 to 855 ps with ideal wires. Its multiplies were rebuilt from 4-bit
operand slices over three stages each, which brought the worst stage to
549 ps and the loop from 20 to 22 cycles.

In the second run the only failing endpoints are the eight ``scan_out``
ports::

    scan_out[4] (output)                  440.75  528.01  -87.26 (VIOLATED)
    scan_out[3] (output)                  440.75  527.91  -87.16 (VIOLATED)
    scan_out[5] (output)                  440.75  490.22  -49.47 (VIOLATED)

The specification gives every other port half the period in the functional
mode too, and each top chain now ends at tile 7's scan output, at the east
end of the south row, while the scan ports sit at the south centre. The
next run should end each top chain at a top flop next to its port, so that
the long wire lies inside the chain. Not run yet: clock tree, routing and
any sign-off check beyond the early one.
