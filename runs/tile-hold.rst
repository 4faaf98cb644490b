Tile hold after routing: more margin at the port registers
==========================================================

The first routed tile (two lanes, hold repaired with a 10 ps margin after the
clock tree and again on the global routes) met setup with 113 ps to spare on
extracted parasitics, but missed hold at both corners:

.. code-block:: text

   slow: u_stage_port/stage_wdata[27]$_DFF_P_/SI   -22.47   (from scan_in[1])
   slow: shift[0]$_DFF_P_/D                         -17.33   (from cfg_shift[0])
   fast: shift[0]$_DFF_P_/D                         -17.17
   fast: u_stage_port/stage_wdata[102]$_DFF_P_/SI   -5.11

Seven endpoints failed at SS and eleven at FF. The worst are registers that an
input reaches through its port buffer alone. Their input delay counts from the
mean clock arrival of all registers, and that mean fell from 242 ps to 146 ps
at SS (144 ps to 86 ps at FF) between the estimate of the clock-tree stage and
the extracted routes. The capture register of ``cfg_shift[0]`` ended 15 ps
after the mean at FF, where the repair had seen it ahead of the mean with
26 ps of slack.

Four changes were tried, and none is in the flow:

.. list-table::
   :header-rows: 1

   * - change
     - outcome
   * - hold repair on the extracted routes in a new session (remove fill,
       incremental global route, repair, legalize, unroute changed nets,
       detailed route)
     - the incremental global route rerouted every net, and the detailed
       router stopped with a segmentation fault after 3,496 connectivity
       breaks
   * - 30 ps more hold margin at the clock tree on every register in an
       input's fanout (455 registers)
     - 1,476 hold endpoints and 3,332 buffers, and setup fell to -75.4 ps on
       ``norm_ready`` to ``norm_data``, because two hold buffers landed on the
       port net that also carries the setup path
   * - 35 ps more margin at the global-route repair on the 316 registers that
       an input reaches through buffers alone, and 15 ps elsewhere
     - 3,749 hold buffers, legalization then moved cells by up to 17 um (HPWL
       +19%), and the incremental global route had not ended after 40 minutes
   * - the same with 10 ps elsewhere
     - 2,179 hold buffers, HPWL +15%, and again no end to the incremental
       global route within 35 minutes

The extra margin was a hold uncertainty on the registers' clock pins for the
length of the repair only. The flow stays with a 10 ps margin at both repairs,
and the routed tile in ``build/tile`` is the first one: it routes with no
violation and no overflow, and misses hold at the ports by up to 22.5 ps.

This stands open. Next attempts, in order: repair hold on the extracted
parasitics inside the routing session, where the global route's state is still
loaded, before the fill and the detailed route of the first pass; or model the
routed clock wires at the tree stage closely enough that the mean arrival
does not move. ``norm_ready`` also reaches the normalizer's output register
through logic, although the interface specification registers every tile
input but ``stage_rdata`` and the scan ports near its pin.
