run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-place-repair,place (no setup repair),-56.9,-1498.1,7.3,,,6996
tile-place-repair,place (repair before legalization),-47.8,-902.9,7.3,,,6998
tile-place-repair,place (repair after legalization),-2.9,-4.3,7.3,,,7000
tile-cts-stitch,cts (chains by location),0.0,0.0,8.6,,,7497
tile-cts-stitch,cts (chains by clock net),0.0,0.0,9.4,,,5815
tile-route-congestion,global route (incremental placement),,,,69788,,5815
tile-route-congestion,place (full placement around slices),0.0,0.0,10.7,,,5505
tile-route-congestion,cts (full placement around slices),0.0,0.0,9.0,,,5905
tile-route-congestion,global route (full placement around slices),,,,236,,5905
tile-signoff-first,signoff (first routed tile),-8.7,-83.2,-36.8,,13783,5897
top-place-gaps,global placement (density-driven: GPL-0305),,,,,,
top-place-gaps,place (gaps in quadratic x order),-657.4,-77597.4,,,,
top-place-units,place (gathers in column gaps; provisional tile),-350.9,-26760.5,-7.3,,,6991
top-place-units,place (gathers with the reorder unit; provisional tile),-254.3,-17557.1,-6.3,,,6765
top-place-units,place (tile abstract; re-pipelined statistics),-87.3,-559.2,-2.9,,,6922
top-place-units,place (scan outputs below tile 7),34.7,0.0,-2.9,,,6922
tile-hold,global route (hold margin 10 ps),-15.2,,-7.1,0,,
tile-hold,final (hold margin 10 ps; extracted),0.0,0.0,-22.5,0,0,5931
tile-hold,cts (30 ps more on all input fanout registers),-75.4,-4093.7,9.0,,,6057
tile-signoff-second,signoff (second routed tile),2.8,0.0,-37.3,0,0,5907
tile-signoff-third,global route before repair,0.0,,-17.0,0,,
tile-signoff-third,signoff (third routed tile),24.8,0.0,-17.6,0,0,5918
tile-signoff-third,global route after repair (fanout limit 32; hold margin 25; stopped),,,,,,
top-route-congestion,global route once (ranked start; adjustment 0.25),,,,430108,,
top-route-congestion,global route once (Nesterov after ranked start; M6 and M7 not derated),,,,143485,,
top-route-congestion,global route once (M5 to M8 stacks of two cut rows),,,,22676,,
top-route-congestion,global route once (two-row stacks; 6 um SRAM bands),,,,9425,,
tile-signoff-fourth,eco (extracted; slew and hold repair; reroute from guides),0.0,0.0,9.6,0,0,5971
tile-signoff-fourth,signoff (fourth routed tile),47.0,0.0,9.2,0,0,5937
top-route-first,place (7208156; SRAM bands; fence of stage and fixed cells),-81.4,-579.1,,,,
top-route-first,cts (7208156),-147.8,-5248.9,-36.1,,,
top-route-first,global route (tree rules off; five rounds),-400.4,,-77.2,8058,,
top-route-first,detailed route (first round; no repair; stopped in the second),,,,8058,105115,
top-route-first,global route once (adjustment 0.25 on M2 to M5),,,,11118,,
top-route-first,global route once (adjustment 0.10 on M2 to M5),,,,12179,,
top-route-second,place (647d00d; stream pins over centre_west; density 0.70),0.0,0.0,25.7,,,
top-route-second,cts (647d00d; input delay cells at their loads; channel fence),-45.4,-179.3,-27.0,,,
top-route-second,global route (tree rules off; five rounds),-130.5,,-129.2,3293,,
top-route-second,detailed route (five rounds; no repair),,,,3293,19582,
top-route-second,final (extracted; SS setup; hold worst of SS and FF),-340.9,-21183.7,-134.2,,19582,
top-place-spread,place (2960c39; cells spread in their own gaps),0.0,0.0,0.5,,,
top-place-spread,cts (2960c39; gates on earlier taps; hold margin 10),-44.7,-45.7,-25.7,,,
top-place-spread,cts (rows extent; no swaps after the spread; hold margin 0),-38.7,-38.7,-15.6,,,
top-place-spread,global route (same),-124.2,,-52.3,4849,,
top-place-spread,place (931d6e1; centre gaps shared),-51.0,-213.1,0.6,,,
top-place-spread,cts (931d6e1),-33.2,-33.2,-36.3,,,107301
top-place-spread,global route (931d6e1),-9.1,,-72.9,2643,,
top-place-spread,detailed route (931d6e1; stopped in round 2),,,,2643,13424,
top-route-third,cts (60d326f; placement of 931d6e1),-33.2,-33.2,-35.7,,,107289
top-route-third,global route (60d326f),-1.3,,-101.8,2893,,
top-route-third,detailed route (five rounds; no repair),,,,2893,1516,
top-route-third,ECO (1bf88f1; detailed route stopped in round 0 at 1189363),,,,,,
top-route-third,final (from the route; extracted; SS setup; hold worst of SS and FF),-33.4,-123.5,-80.5,,1516,107289
top-route-fourth,place (3a3c198; ideal clocks),-59.1,-290.9,2.6,,,106805
top-route-fourth,cts (3a3c198; input port nets freed for hold),0.0,0.0,-6.8,,,107479
top-route-fourth,global route (3a3c198),-13.6,,-62.0,2347,,
top-route-fourth,detailed route (five rounds; no repair),,,,2347,930,
top-route-fourth,final (from the route; extracted; SS setup; hold worst of SS and FF),-84.6,-703.4,-40.0,,930,107479
top-signoff-fourth,whole sign-off of the fourth top (SS setup; worst hold of every mode),-84.6,,-341.6,,921,
top-route-fifth,place (repeaters between tiles 1 and 2; ideal clocks),-37.7,,3.1,,,106971
top-route-fifth,cts (pass stage at the mean; reset taps),0.0,0.0,-10.4,,,107605
top-route-fifth,global route,-68.1,,-71.2,2928,,
top-route-fifth,global route after two rounds of repair,0.0,0.0,-59.8,,,107696
top-route-fifth,detailed route (five rounds; no repair after it),,,,2928,2862,
top-route-fifth,final (extracted; SS setup; hold worst of SS and FF),-74.1,-693.6,-45.3,,2862,
top-route-fifth,whole sign-off (SS setup; worst hold of every mode),-74.1,,-49.9,,2826,
top-route-sixth,detailed route (twelve rounds; from the fifth top's global route; 649ef6e),,,,2928,973,
top-route-sixth,final (extracted; SS setup; hold worst of SS and FF),-73.9,-682.0,-45.7,,973,
top-cts-trial,cts (port buffers; 50 ps hold margin on the streams; 40bc7b2; 4 threads),-6.8,-27.2,-10.4,,,107703
top-cts-trial,global route (4 threads),-14.5,,-65.8,2594,,
top-route-seventh,cts (port buffers; hold margins 50 ps streams and 35 ps pass-through; a61de6f),-6.8,,-10.4,,,107741
top-route-seventh,global route (before the route stage's repair),-11.2,,-40.6,2965,,
top-route-seventh,detailed route (twelve rounds; setup margin 40 ps on the global routes; 1e68241),,,,2965,894,
top-route-seventh,final (extracted; SS setup; hold worst of SS and FF),-96.5,-464.0,-31.1,,894,
top-route-seventh,whole sign-off run (SIGNOFF FAIL; 903 router markers; 233 drc markers; 44 lvs shorts),-96.5,,-31.1,,903,
top-floorplan-centre-trial,place (one centre gap; reorder SRAMs at its ends; not committed; 4 threads),-65.8,,3.6,,,107131
top-floorplan-centre-trial,global route (4 threads),-368.6,,-39.9,4036,,
top-route-eighth,cts (output port buffers; dfc9bcc),-6.8,-27.2,-10.4,,,107749
top-route-eighth,global route (before the route stage's repair; SRAM stacks on three rows a net),-13.2,,-50.4,2489,,
top-route-eighth,detailed route (twelve rounds; setup margin 40 ps on the global routes),,,,2489,390,
top-route-eighth,final (extracted; SS setup; hold worst of SS and FF),-53.9,-75.9,-32.8,,390,107828
top-route-eighth,whole sign-off run (SIGNOFF FAIL; 397 router markers; 65 drc markers; 35 lvs shorts; ir 1.747%),-53.9,,-32.8,,397,
top-route-eighth,eco trial (1626 hold and 485 slew buffers; detailed route stopped in its first round at 2185666 violations),,,10.0,,,
top-route-eighth,global route (six stack rows a net over the SRAMs; trial to the global route),-48.5,,-52.3,2287,,
top-route-eighth,ir check (six-row SRAM stacks put into the routed database by scripts/swap_sram_stacks.tcl; drop 1.494% VDD and 1.519% VSS),,,,,,
top-clock-trunk,cts (stock tree on the ninth top's placement; registers 100.6 ps apart at SS),-21.4,-183.1,-0.0,,,107937
top-clock-trunk,cts (trunk of flow/top/trunk.tcl on the same placement; registers 35.6 ps apart at SS),-47.9,-174.8,-0.8,,,107862
top-clock-trunk,global route (stock tree; port registers -46.8 to +70.2 ps from their mean at SS),-61.0,,-57.5,839,,
top-clock-trunk,global route (trunk; port registers -27.5 to +56.7 ps from their mean at SS),-63.0,,-62.8,648,,
top-route-ninth,place (reorder SRAMs facing a reorder gap; 292c150),-44.6,-44.6,0.0,,,107159
top-route-ninth,cts,-21.4,-183.1,-0.0,,,107937
top-route-ninth,global route (M3 taken out of the staging banks' pin strips),-61.0,,-57.5,839,,
top-route-ninth,route stage repair on the global routes (hold with a 10 ps margin; after its second round),-63.0,-335.3,-7.6,,,108284
top-route-ninth,detailed route (stopped after four rounds),,,,839,31996,
top-route-ninth,cts (stream pins on every M7 track; trial; not kept),-76.7,-1449.4,-0.7,,,
top-route-ninth,global route (stream pins on every M7 track; trial; not kept),-136.6,,-51.9,1776,,
top-centre-floorplan,place (reorder SRAMs on either side of centre_west; eebd575),-23.8,-70.7,-0.4,,,107167
top-centre-floorplan,cts,-29.2,-214.9,-0.7,,,108063
top-centre-floorplan,global route,-27.2,,-37.2,674,,
top-centre-floorplan,detailed route (no repair on the global routes; stopped after two rounds),,,,674,10398,
top-centre-floorplan,route stage repair on the global routes (after its second round; not routed),-92.7,-633.3,8.3,,,
top-centre-floorplan,route stage repair round 1 with the input port nets free (diagnostic copy of the stage),-124.7,-764.9,1.8,,,108310
top-centre-floorplan,route stage repair round 1 with the buffered input port nets kept (d9c750a),-35.6,-196.0,0.7,,,108310
top-centre-floorplan,route stage repair round 2 (d9c750a),-32.8,-89.3,3.3,,,108338
top-centre-floorplan,detailed route after the repair (d9c750a; stopped after round 5 as not converging),,,,,10063,
top-parameter-copies,place (copy buffers in their distributors' gaps; be7513f),-25.5,-68.2,-1.0,,,
top-parameter-copies,cts (be7513f),-60.1,-655.8,-2.5,,,108078
top-parameter-copies,global route (be7513f),-73.4,,-27.8,455,,
top-parameter-copies,route stage repair round 1 (same global-route settings; unfenced legalization),-33.7,-171.0,-0.7,,,108304
top-parameter-copies,route stage repair round 2,-28.6,-39.7,-9.7,,,108315
top-parameter-copies,detailed route after the repair (stopped in round 2; 52568 after round 0),,,,,21819,
top-parameter-copies,detailed route round 0 after the repair and a full global route (368 tracks; diagnostic),,,,368,39567,
top-route-handshake,place (mended apply handshake; flow of 43cc72b; rebuilt tile views),-30.7,-82.2,-3.2,,,107103
top-route-handshake,cts,-44.4,-420.2,-0.7,,,107937
top-route-handshake,global route,-110.1,-1222.4,-51.2,226,,
top-route-handshake,route stage repair round 1,-57.7,-629.0,1.2,,,108221
top-route-handshake,route stage repair round 2,-36.8,-67.1,-5.2,,,108231
top-route-handshake,route stage full global route after the repair (setup as the stage reported it),0.0,,-14.7,350,,
top-route-handshake,detailed route round 0,,,,,38782,
top-route-handshake,detailed route round 1,,,,,13912,
top-route-handshake,detailed route (twelve rounds; 1 h 39 min on 8 threads),,,,,361,
top-route-handshake,final (extracted; SS setup and hold; FF hold -25.1),-128.1,-605.2,-2.4,,361,
top-eco-handshake,eco trial: useful skew and sizing on the old wires (commit 012f39a),-55.4,-213.7,-2.4,,,
top-eco-handshake,eco trial: detailed route of the 17 touched nets (ten rounds),,,,,354,
top-eco-handshake,eco trial: final (extracted; not kept),-154.1,-1189.1,-34.7,,354,
top-eco-handshake,eco: threshold-voltage swaps on the extracted wires (commit ef81ac8),-77.1,-318.4,-2.4,,,
top-eco-handshake,final after the eco (extracted; SS setup and hold; FF hold -25.1),-77.1,-318.4,-2.4,,361,
top-eco-handshake,eco: swaps with clock buffers on the launching branches (commit 3de469e),-53.2,-233.3,-2.4,,,
top-eco-handshake,final after the eco of commit 3de469e (extracted; SS setup and hold; FF hold -25.1),-53.2,-233.3,-2.4,,361,
top-eco-handshake,wide distributor gaps trial: after the tree stage,-22.0,,,,,
top-eco-handshake,wide distributor gaps trial: global route,,,,562,,
top-eco-handshake,wide distributor gaps trial: detailed route round 2 (stopped),,,,,22693,
top-eco-handshake,eco: hold pass with clock cells on the capturing branches (commit 0923047),-53.2,-233.3,6.5,,,
top-eco-handshake,final after the eco of commit 0923047 (extracted; SS setup and hold; FF hold -14.7),-53.2,-233.3,6.5,,361,
top-route-spacing,route: 21 detailed-route rounds (flow of commit 28df6ca; 361 after round 11),,,,,69,
top-route-spacing,final after the ECO stage and the spacing ECO (extracted; SS setup and hold; FF hold -14.7),-54.5,-235.1,8.0,,69,
top-eco-signoff,final after the ECO stage of commit ffedbf1 and the spacing ECO (extracted; SS setup and hold; FF hold -14.7),-47.3,-213.1,2.6,,69,
top-eco-signoff,whole sign-off run (SS setup and hold; FF hold -14.7 at 3 endpoints; router markers),-47.3,-213.1,2.6,,55,
