Veleta-DWLN tile implementation
===============================

The tile ``dwln_tile`` is hardened once and placed eight times at the top,
north-row copies as drawn and south-row copies mirrored about the x axis, so
that every copy faces the spine with its south edge. Its cells sit in a
rectangle about one and a half times as wide as tall, all signal pins lie on
that south edge, and its power grid ends in M5 straps that are also its supply
pins.

Floorplan
---------

The core is sized from the synthesized cell area with every flop counted as
the scan flop that replaces it, at the specification's 60% utilization. The
aspect ratio of 1.5 keeps the first cut's proportions (105 x 70 um), and the
core is rounded to whole rows (0.27 um) and sites (0.054 um). A margin of two
rows on every side keeps the pins clear of the grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cell area after scan replacement
     - 5,434 um2
     - synthesized area, each DFFHQNx1 (0.292 um2) counted as SDFHx1 (0.365 um2)
   * - core area
     - 9,057 um2
     - cell area over 0.60 (9,056 um2), rounded to rows and sites
   * - core
     - 116.478 x 77.760 um
     - 288 rows, 2,157 sites
   * - die
     - 117.558 x 78.840 um
     - core and 0.54 um on every side
   * - signal pins
     - 567 on the south edge, M5
     - 0.205 um apart, about four M5 tracks
   * - routing layers
     - M1 to M5
     - M6 and M7 are the top's over the tiles

The figures above are those of the two-lane netlist (35,012 cells, 7,408
flops). The flow recomputes them
at every run, so you read the outline that the top must place from the
floorplan stage's log (``floorplan: core ... die ...``). At RTL freeze these
figures fix the tile outline in the top floorplan (``doc/floorplan.rst``).

Pins
~~~~

The pins follow the order of the interface specification's "Tile ports" table
from west to east, each bus from bit 0: ``clk``, ``rst_n``, ``feed_*``,
``param_*``, ``stage_*``, ``psum_*``, ``stat_*``, ``norm_*``, ``cfg_*`` and the
scan ports. They are spread evenly over the core width on M5 tracks, 0.024 um
wide and 0.24 um long, touching the die edge. In the mirrored south row the
same order runs west to east along the spine's south side.

Power grid
~~~~~~~~~~

Every row has VDD and VSS followpin rails on M1 and M2. Vertical M5 straps,
0.12 um wide, run as VDD and VSS pairs 0.072 um apart, one pair every 5.4 um,
and are joined to the M2 rails by via stacks at every crossing. The straps are
the tile's supply pins. The top joins them from its own grid above, and
signoff feeds the tile's IR analysis over them. The tile's share of the static
drop is 0.3%. Well taps (``TAPCELL_ASAP7_75t_L``) are placed in every row, so
that no cell lies more than 25 um from one in its own row, and at each row end.

Bit slices
~~~~~~~~~~

The lanes' registers are placed by script in bit-ordered slices, and the rest
of the logic is placed around them. Each lane is a band across the full core
width with 56 slices, one for each bit of a window column. Bit 0 is at the
west edge, as on the pins, and slice b lies at x = (b + 0.5) x W / 56 for a
core width W. A slice holds one flop per row:

.. list-table::
   :header-rows: 1

   * - rows of a lane's slice
     - registers
     - group in the report
   * - 0 to 3
     - column buffer entries 0 to 3, bit b
     - window
   * - 4 to 10
     - window slots 0 to 6, bit b
     - window
   * - 11 to 24, odd
     - working weight columns 0 to 6, bit b
     - weight
   * - 12 to 24, even
     - shadow weight columns 0 to 6, bit b
     - weight
   * - 26
     - accumulator bits 0 to 25, west to east, centred
     - accumulator

The seven-way column select of each bit and the copy from shadow to working
weights therefore stay inside one slice, and the multiplier for window row r
sits over slices 8r to 8r + 7. The core height is shared by cell area. The
shared logic (ports, step control, partial sums, statistics table, staging
port, normalizer) takes the south band next to the pins, and each lane a band
above it. The lanes are stacked in the order in which the first global
placement left them, and each lane's 27 scripted rows are centred in its
band.

The normalizer's two 128-bit word registers (``word_next`` and ``word``) are
placed above their ``stage_rdata`` pins, 4 um from the core's south edge, in
16 columns of eight bits, with bit p of both words in adjacent rows of column
p / 8.

Every scripted flop is fixed on its site, and the sites are written to
``build/tile/slice_sites.tsv``. The placement stage stops if a lane or the
normalizer does not have the expected number of flops, so a change of the
lane's register structure must be followed in ``flow/tile/slices.tcl``.

Scan
~~~~

Every flop becomes ``SDFH`` of the same drive and flavor before placement, with
its SE pin on ``scan_en``. Because ``SDFH`` has only QN, each chain inverts at
every flop. After placement the flops are stitched into eight chains by
location. The core is cut into eight vertical strips of equal flop count, from
west to east, and chain i runs through strip i from ``scan_in[i]`` to
``scan_out[i]``. Within a strip the flops of one clock net follow each other,
each net walked row by row from the south in alternating directions, so that
neighbours in a chain mostly share a branch of the clock tree and the hops
need few hold buffers. No tile chain ends in a lockup latch, so the top must
put one between tiles wherever a top chain crosses from one tile to the next.

Port budgets
------------

All tile ports run on ``clk``. A budget counts from the mean clock arrival at
the tile's registers (``at_mean_arrival``), and the top balances its own
registers and the staging banks against that mean. Outside paths come from the
top floorplan. The spine registers lie within about 100 um of the tile's
pins, and the staging banks sit in the spine under their tile with their pins
behind a pin-access strip of about 3 um. The staging banks are clocked 60 to
150 ps ahead of the tile's registers at SS, as the specification's "Floorplan
and clocking" section requires, read in 218 ps and need 50 ps of setup and
hold, and signoff derates them by 10%.

.. list-table::
   :header-rows: 1

   * - ports
     - outside path at SS
     - max (ps)
     - min (ps)
   * - ``rst_n``, ``feed_valid``, ``feed_lane``, ``feed_data``,
       ``param_valid``, ``param_data``, ``stat_*``, ``norm_ready``, ``cfg_*``
     - 60 + 100 + 30 = 190 (spine register clock to output, up to 100 um of
       buffered wire, skew between the levels)
     - 470
     - 0
   * - ``feed_ready``, ``param_req``, ``psum_*``, ``norm_valid``,
       ``norm_data``
     - 100 + 30 + 30 = 160 (up to 100 um of buffered wire, spine register
       setup, skew)
     - 470
     - 0
   * - ``stage_ce``, ``stage_we``, ``stage_addr``, ``stage_wdata``
     - 150 + 55 + 25 = 230 (largest bank lead, setup with derate, wire)
     - 250
     - -25
   * - ``stage_rdata``
     - 240 - 60 + 25 = 205 (read with derate, least bank lead, wire)
     - 210
     - 45
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - unregistered, timed in shift mode
     - 470
     - 0

The registered interfaces get half the period, which leaves both sides more
than twice their estimate, as the tile needs about 80 ps from pin to register.
The staging write hold needs the data 25 ps after the tile's clock, because
the bank's 55 ps hold is only partly covered by a lead that falls to about 30
ps at FF, so the output minimum is -25 ps. The earliest read data leaves the
bank 196 ps after its clock, which leads by up to 150 ps, so the input minimum
is 45 ps. In shift mode every port has half the 10 ns period.

Drivers are ``BUFx4_ASAP7_75t_L`` and output loads 5 fF in both modes. The
constraints are ``constraints/dwln_tile_func.sdc`` and
``constraints/dwln_tile_shift.sdc``. Both hold ``scan_en`` by case analysis, at
0 in ``func`` and at 1 in ``shift``, and both set 5% early and late derates on
cells and nets. The tile has one clock and needs no ``set_max_delay``.

Flow
----

Synthesis runs in OpenROAD-flow-scripts, and every later stage is a Tcl
script of the team's own that you run in ``openroad``. Each stage reads the
database of the one before and writes its own under ``build/tile/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - work
   * - ``tile-synth``
     - ``flow/common/synth.sh``, ``flow/tile/config.mk``
     - ``synth.v``
     - Yosys through ORFS at the WC corner
   * - ``tile-floorplan``
     - ``flow/tile/floorplan.tcl``
     - ``2_floorplan.odb``
     - core, rows, tracks, pins, taps
   * - ``tile-pdn``
     - ``flow/tile/pdn.tcl``
     - ``3_pdn.odb``
     - rails, straps and supply pins
   * - ``tile-scan``
     - ``flow/tile/scan.tcl``
     - ``4_scan.odb``
     - every flop swapped for ``SDFH``
   * - ``tile-place``
     - ``flow/tile/place.tcl``, ``flow/tile/slices.tcl``
     - ``5_place.odb``
     - timing-driven global placement, bit slices, placement around them,
       chains, port buffers, repair, legalization, placed timing at SS
   * - ``tile-cts``
     - ``flow/tile/cts.tcl``
     - ``6_cts.odb``
     - clock tree, constraints read again against the tree, setup and hold
       repair at SS and FF
   * - ``tile-route``
     - ``flow/tile/route.tcl``
     - ``7_route.odb``
     - global route, repair on its parasitics, fill and decap, detailed route
   * - ``tile-final``
     - ``flow/tile/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - timing on extracted parasitics, the GDS merged with the cells' layouts
   * - ``tile-views``
     - ``flow/tile/views.tcl``
     - ``views/dwln_tile.lef``, ``views/dwln_tile_ss.lib``,
       ``views/dwln_tile_ff.lib``, ``views/dwln_tile.v``,
       ``views/dwln_tile.spef``
     - abstract and timing models, one OpenROAD session for each corner

You run a stage with ``make tile-place`` and so on. Each stage keeps a hash
of its inputs (``build/tile/*.sha``) and runs again only when the content of
an input has changed, so touching a file does nothing and editing a comment
in a stage's script reruns that stage and the ones after it. ``make
tile-check`` runs the checks below on the placed tile, ``make tile-ci`` runs
the flow through placement and the checks, and ``make tile-picture`` draws
``build/tile/tile_placed.png`` with the scripted flops in colour.

Settings by stage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - value
   * - synthesis
     - corner, flavors
     - WC, LVT first and SLVT (``ASAP7_USE_VT``)
   * - synthesis
     - mapping
     - empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ABC speed script
   * - synthesis
     - hierarchy
     - ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``
   * - synthesis
     - excluded cells
     - the platform's list and ``DFFHQx4``, on make's command line
   * - synthesis
     - clock gates
     - ``dwln_clock_gate`` read as ``flow/common/synth/dwln_clock_gate.v``,
       one ``ICGx1_ASAP7_75t_L`` with SE on ``test_enable``
   * - floorplan
     - utilization, aspect, margin
     - 0.60, 1.5, 0.54 um
   * - floorplan
     - top routing layer, pin layer
     - M5, M5
   * - power grid
     - M5 straps
     - 0.12 um, pairs 0.072 um apart, 5.4 um pitch
   * - scan
     - chains
     - 8, ``SDFH``
   * - placement
     - target density
     - 0.70
   * - placement
     - setup repair
     - after legalization, then legalized again
   * - clock tree
     - buffers, wire model
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` (LVT), M5 resistance and
       capacitance for clock wires
   * - clock tree
     - hold repair
     - SS and FF together, 10 ps margin
   * - routing
     - layers, capacity held back
     - M2 to M5 for signals and M3 to M5 for clocks, 25% on every layer
   * - routing
     - hold repair on global routes
     - SS and FF together, 10 ps margin
   * - routing
     - fill
     - decaps and fillers of both flavors, placed before detailed routing

The hierarchical netlist keeps each unit's name on its cells, which the slice
script needs to share the core height by area. It is also the setting that
signoff's closing notes found faster on arrays of 8 x 8 multiply-accumulates.

The views are written from the functional constraints without their input
drivers, because the timing model would count the driver into every arc, and
each corner is written in a session that has loaded only that corner.

Stage checks
~~~~~~~~~~~~

The floorplan and placement stages stop with an error (``FLW-*``) when the
SDC gives any warning, such as a name that matches nothing, when
``check_setup`` finds an unconstrained endpoint or another gap, when a macro
is unplaced, off the grid or outside the core, and when a supply pin has no
net or ``check_power_grid`` finds an unconnected shape. The later stages
repeat these checks. CI runs ``make tile-ci``, so any of these fails it.

The stage checks use the functional constraints only. In shift mode
``scan_en`` holds every clock gate's SE pin at 1, and OpenSTA then passes no
clock edge through the gate, so the registers behind it read as unclocked.
Signoff times them in both modes, and ``signoff run --early`` on the placed
tile covers the shift constraints.

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - holds the tile to
   * - ``scripts/check_floorplan.tcl``
     - top layer M5 in the settings and in the database, utilization 60 +/- 3%,
       every signal pin on the south edge in port order, supply pins on M5,
       every cell within 25 um of a tap, every flop ``SDFH``, eight complete
       chains that hold every flop, no macro
   * - ``scripts/slice_report.tcl``
     - every scripted flop within 1 um of its recorded site, with counts and the
       worst distance for each group
   * - ``scripts/slvt_share.tcl``
     - SLVT at most 35% of the cells

Each prints one line for each item and exits with 1 on a failure. You point
them at another database with ``TILE_DB``, and ``check_floorplan.tcl`` at
other settings with ``TILE_SETTINGS``. The top layer and supply layer are read
from the locked limits (``signoff/dwln_tile.limits.toml``).
