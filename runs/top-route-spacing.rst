Top with 21 detailed-route rounds: M3 gaps under the kit's spacing
=================================================================

The GDS of the top after its ECO stage (``runs/top-eco-handshake.rst``) had M3
gaps under the kit's 18 nm that the sign-off command's drc check did not
report, since its deck reads a sample of windows of this die and misses some
gaps at short edges. Nine were named at (201.177, 169.044), (201.033,
166.650), (199.072, 167.416), (201.177, 172.284), (219.141, 158.661),
(203.392, 170.100), (276.957, 110.454), (276.309, 110.259) and (263.873,
164.177) um, all in the spine, at the two places where that top's detailed
route had left its violations.

Three changes followed: the own check ``make spacing-top``
(``scripts/metal_spacing.py``, ``doc/verification.rst``, Metal spacing), which
measures every M3 gap over the whole GDS; 21 detailed-route rounds in place
of twelve (commit 28df6ca); and a spacing ECO stage on the routed database
(below). Both levels were rebuilt from an empty build folder on 2026-12-27
with the flow of commit 28df6ca, on 8 threads, and the spacing stage was then
run on that build.

Tile
----

The tile's stages are unchanged; its detailed route and its ECO stage's route
ended with no violation, and ``scripts/metal_spacing.py`` finds no M3 gap under
18 nm in its GDS (449,255 shapes). Its whole sign-off run was not repeated.

Top up to the twelfth round
---------------------------

Every figure up to the twelfth detailed-route round repeated the top with the
mended apply handshake exactly: placed setup -30.7 ps (TNS -82.2 ps), hold
-3.2 ps; after the tree -44.4 ps (TNS -420.2 ps), hold -0.7 ps; and the
router's violations by round, 38,782, 13,912, 12,097, 2,893, 1,567, 1,244,
1,082, 909, 696, 546, 399 and 361. That top's routed database is therefore
the one that this run had after round 11, whose report
(``build/top/reports/route_drc.rpt-11.rpt``) holds 361 markers, 101 of them
on M3. Each of the nine places above lies within 50 nm of one of these M3
markers, each a Metal Spacing marker: between a signal net and VSS or VDD at
six, and between two signal nets at three, where the router also reported
end-of-line rules. The gaps were the router's unmended
violations; the sign-off command's routing check counted them among its 353
router markers, and its drc check missed them.

Rounds 12 to 20
---------------

.. list-table:: Detailed-route violations by round
   :header-rows: 1

   * - round
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - violations
     - 361
     - 185
     - 126
     - 99
     - 94
     - 92
     - 107
     - 75
     - 70
     - 69

The detailed route took 2 h 21 min (peak 24.8 GB), about 40 minutes more than
twelve rounds. After round 20 the router's report holds 69 markers: 47 metal
spacing, 6 shorts, 15 end-of-line and 1 cut spacing; 41 on M4, 19 on M3, 5 on
M2, 3 on M6 and 1 on V4. Within 50 nm of the nine places above, the last
report still holds markers at two: at (201.177, 169.044) um the Metal Spacing
markers of the gaps at x 201.233 um below, and at (276.957, 110.454) um a
Short on M3 between ``u_stats/u_rsqrt/_1163_`` and VDD. Four of the six
shorts are on M3 (VDD with the feeder's clock leaf at x 203.49 um, VDD with
``u_reorder/_1349_`` and with ``u_stats/u_rsqrt/_1163_``, and two feeder
nets); overlapping shapes merge, so no spacing measurement sees a short, and
sign-off's lvs check is the one that counts them.

M3 gaps
-------

``scripts/metal_spacing.py`` on a GDS streamed from the route stage's
database (as the GDS target streams the final one) measured 7,201,724 M3
shapes and found 14 gaps under 18 nm, none at the nine places above:

.. code-block:: text

   metal_spacing: M3: FAIL, 14 gaps under 18 nm, smallest 3.0 nm (7201724 shapes measured)

``scripts/spacing_nets.py`` puts every one of them between a signal net's M3
wire and the M3 landing of a supply stack (M2 rail to M5 strap), and every
one on a Metal Spacing marker of the router:

.. list-table::
   :header-rows: 1

   * - where (um)
     - gap
     - nets
   * - x 201.233, y 167.940 to 169.543 (5)
     - 15 nm
     - VSS and ``u_feeder/_2978_``, ``_2912_``, ``_3003_``, ``feed_data[76]`` (2)
   * - 203.579, 167.130
     - 3 nm
     - VDD and ``u_feeder/_2982_``
   * - 205.553, 169.004; 209.873, 168.464
     - 15 nm
     - VSS and ``feed_data[100]``, ``net4469``
   * - 222.833, 162.017
     - 15 nm
     - VSS and ``u_reorder/_1345_``
   * - 259.553, 167.923 and 169.560; 263.873, 162.017; 268.192, 162.524
     - 15 nm
     - VSS and ``u_param_store/_0280_``, ``net9957``, ``act_data[499]``, ``net4286``
   * - 279.178, 112.050
     - 3 nm
     - VDD and ``u_stats/u_rsqrt/_0902_``

The 15 nm gaps lie between a stack's M3 landing (90 nm wide, centred on the
M5 strap) and a signal wire on the next M3 track; the router could not move
the signal off that track in 21 rounds. ``runs/top_m3_gaps_feeder.png`` shows
the markers at the north end of ``centre_west`` (x 198 to 212 um, y 164 to
172 um; red squares 0.4 um wide, M2 blue, M3 green, M4 ochre).

Spacing ECO
-----------

A detailed route of a few nets on the routed top costs a whole detailed
route (``runs/top-route-sixth.rst``), so the new stage ``flow/top/spacing.tcl``
(``make top-spacing``, between the ECO stage and the final stage) edits the
supply grid instead. It streams the database as the GDS target does, measures
every M3 gap, and at each gap between one supply and one signal net takes
out the supply's stack at that rail and strap crossing: its V2, V3 and V4
vias and its M3 and M4 landings, four shapes. Each M2 rail keeps its stacks
at the other M5 straps. It then measures again. A gap between signal nets
alone would be left and reported; there was none.

Run on the route stage's database first (``TOP_SPACING_FROM=7_route``, the
same wires as the ECO stage's), the stage took out 13 stacks (52 shapes; two
gaps at x 201.233 um lay at one stack) and measured no M3 gap under 18 nm
afterwards (7,201,659 shapes).

On the final database after the edit, ``signoff run signoff/dwln_top.toml
--only ir,grid -j 6`` passed both checks (grid 7 of 7 items; static drop
VDD 1.21%, 8.45 mV, and VSS 1.14%, against 1.7%). Not run on the edited grid:
sign-off's drc and lvs checks.

ECO stage, spacing ECO and final stage
--------------------------------------

The ECO stage swapped 71 masters, routed no net again, and read setup
-54.5 ps at SS (TNS -235.1 ps) and hold -14.7 ps at FF (the earlier top:
-53.2 ps and -14.7 ps). The spacing ECO on its database:

.. code-block:: text

   spacing: 14 M3 gaps under 18 nm before the edit
   spacing: 13 supply stacks taken out (52 shapes), 0 gaps left as they were
   check: every supply pin on the grid
   spacing: 0 M3 gaps under 18 nm after the edit

The final stage, on the extracted wires (the flow's own timing, not
sign-off's):

.. code-block:: text

   finish: func slow setup -54.5 ps (TNS -235.1 ps), hold 8.0 ps
   finish: func fast setup 50.8 ps (TNS 0.0 ps), hold -14.7 ps
   finish: shift slow hold 8.0 ps
   finish: shift fast hold -14.7 ps

``make spacing-top`` on the final GDS:

.. code-block:: text

   metal_spacing: M3: pass, no gap under 18 nm (7201659 shapes measured)

Not run on this top: the whole sign-off run (only its ir and grid checks,
above), its drc check with
``--seed 1`` (whose windows cover the first of the nine places above), the
hand-off views and the own checks other than ``make spacing-top``. They ran
on the same routes after the ECO stage's later passes
(``runs/top-eco-signoff.rst``).
