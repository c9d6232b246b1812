==================
MSE-TX Bus Plan
==================

1 Buses
=======

MSE-TX has one top level, one frame partition (``u_frame``) and four copies
of the cipher lane (``u_lane0`` to ``u_lane3``) in a row along the south leg
of the L: lanes 1 and 0 to the west of the frame partition, lanes 2 and 3 to
the east. The lane buses run as two chains from the frame partition, one
westward through lanes 1 and 0 and one eastward through lanes 2 and 3, so
every chain hop crosses one 8 um channel between facing pins. The band
buses run between the frame partition's north edge and the top's logic and
SRAMs in the band above the row.

Every bus is registered at both of its ends. A lane passes the broadcast
and the block bus on to its far neighbour through its own input station, and
merges its own results into the return buses at its output station, so the
lane's chain ports are deliberate, registered feedthroughs that exist on all
four copies. The top ties off the unused ends of lanes 0 and 3. The buses
are listed below.

.. list-table:: Inter-partition buses
   :header-rows: 1
   :widths: 10 10 8 24 34 14

   * - Bus
     - Prefix
     - Width
     - Path
     - Stations
     - Pins
   * - Broadcast
     - ``bc_``
     - 866
     - top, frame, lanes 1 and 0, lanes 2 and 3
     - top register, one bank at each chain edge of the frame partition, each lane
     - M5 and M3 in, M4 and M6
   * - Blocks
     - ``blk_``
     - 146
     - frame, lanes 1 and 0, lanes 2 and 3
     - frame output register, each lane's input station
     - M4, M6
   * - Results
     - ``ct_``
     - 142
     - lanes 0 and 1, lanes 3 and 2, frame
     - each lane's output station, frame input register
     - M4, M6
   * - Hashes
     - ``ph_``
     - 132
     - lanes 0 and 1, lanes 3 and 2, frame
     - each lane's output station, frame input register
     - M4, M6
   * - Context
     - ``ctx_``
     - 74
     - frame to top
     - frame lookup register, top table address registers
     - M5, M3
   * - Registers
     - ``cfg_``
     - 77 and 34
     - top to frame and back
     - top register core, frame lookup registers
     - M5, M3
   * - Frame in
     - ``s_axis_``
     - 46 and 1
     - top's west edge to frame
     - frame input register and ready register
     - M5, M3
   * - Frame out
     - ``m_axis_``
     - 39 and 1
     - frame to the notch's edge
     - frame output register
     - M5, M3

Chain pins alternate between M4 and M6 in one slot order on every
partition, so each pin faces its partner across the channel at the same
height and the top joins them with straight wires. The frame partition's
north pins alternate between M5 and M3. The top routes its signals on M2 to
M7. Its register port wires rise from the south edge, and the router may
take them over the partitions on M7 or up a channel on M2 to M5; a wire
that runs along the row in a channel gets a repeater halfway up it in the
top's ECO stage (18 in the channel between the frame partition and lane 2
in run R23). The partitions' port budgets are derived in section 8 of the
Floorplan and Clocking Notes.

2 Repeaters and Crossings
=========================

No bus has a feedthrough in a partition other than the lane's registered
chain stations, so no lane port exists only to pass a wire. Inside a
partition, repair buffers each bus between its pins and its station
registers. The frame partition's broadcast inputs each feed both station
banks, 93 um apart, and in the second frame layout (run R12) they still
reached the banks through the one port buffer at their pin, with up to
513 ps of slew, which is the partition's worst miss. At the top, the chain
hops are straight wires across the channels, and the band buses are
buffered by the top's repair.

``scripts/report_buses.tcl`` reports, for each bus, the top's nets and
repeaters and the routed length on each layer, and ``scripts/flat_timing.sh``
gives each bus's worst setup and hold slack across the hierarchy with the
levels' extracted parasitics. On the placed top of run R08, before the
partitions were routed, the top held 1,161 repeaters on the broadcast bus,
81 on the register bus, 47 on the frame input and 40 on the frame output,
and none on the lane chains.

3 Post-Route Slack
==================

The flat post-route slack of each bus comes from ``scripts/flat_timing.sh``
on the routed netlists and SPEF of run R40, the clean-checkout build that
is the signed-off set, with propagated clocks. Setup is at SS and hold at
FF, in ``func``; a crossing between partitions is timed at the receiving
partition's input, and a crossing to the top at the top's loads.

.. table:: Flat post-route slack of each bus, func, run R40 (ps)

   ========== ======== ======== ============ ===========
   Bus        From     To       Setup at SS  Hold at FF
   ========== ======== ======== ============ ===========
   ``bc``     frame    lane 1   332.2        65.4
   ``bc``     frame    lane 2   366.9        50.8
   ``bc``     lane 1   lane 0   325.9        68.0
   ``bc``     lane 2   lane 3   323.2        69.1
   ``bc``     top      frame    223.9        31.9
   ``blk``    frame    lane 1   243.6        68.7
   ``blk``    frame    lane 2   358.4        64.4
   ``blk``    lane 1   lane 0   321.9        64.3
   ``blk``    lane 2   lane 3   319.1        65.8
   ``cfg``    frame    top      87.0         47.7
   ``cfg``    top      frame    465.2        31.6
   ``ct``     lane 0   lane 1   382.2        61.5
   ``ct``     lane 1   frame    446.7        27.6
   ``ct``     lane 2   frame    423.3        38.6
   ``ct``     lane 3   lane 2   381.4        56.6
   ``ctx``    frame    top      138.3        24.9
   ``m_axis`` frame    top      249.6        80.4
   ``m_axis`` top      frame    102.9        24.7
   ``ph``     lane 0   lane 1   351.1        53.8
   ``ph``     lane 1   frame    440.5        27.6
   ``ph``     lane 2   frame    406.4        34.4
   ``ph``     lane 3   lane 2   350.1        53.5
   ``rst_n``  top      frame    174.5        233.0
   ``rst_n``  top      lane 0   118.1        279.6
   ``rst_n``  top      lane 1   123.8        275.8
   ``rst_n``  top      lane 2   403.7        123.4
   ``rst_n``  top      lane 3   402.6        123.8
   ``s_axis`` frame    top      91.6         134.0
   ``s_axis`` top      frame    1.4          18.3
   ``scan``   frame    top      186.7        61.9
   ``scan``   lane 0   top      281.2        49.8
   ``scan``   lane 1   top      283.5        47.6
   ``scan``   lane 2   top      257.8        53.5
   ``scan``   lane 3   top      256.4        54.8
   ``scan``   top      frame    110.4        25.7
   ``scan``   top      lane 0   68.8         45.2
   ``scan``   top      lane 1   80.8         42.1
   ``scan``   top      lane 2   117.1        31.3
   ``scan``   top      lane 3   105.9        35.3
   ========== ======== ======== ============ ===========

Every bus meets setup and hold. Every chain hop between partitions has at
least 243.6 ps of setup slack (``blk`` from the frame partition to lane 1)
and 27.6 ps of hold slack (``ct`` and ``ph`` from lane 1 into the frame
partition). The frame input into the frame partition's input registers
has the least setup slack of all, 1.4 ps on ``s_axis_tlast`` into
``u_frame/u_ingress/tag_due``; in runs R26, R31, R32, R35 and R38 this bus
read -36.7, -9.9, +5.6, -3.2 and +3.5 ps. Its six control inputs
(``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tkeep``) cross the band
from the west edge to the partition's north pins, about 157 um, with a
port buffer and a repeater; the top's setup repair after the tree keeps
every buffer (``REPAIR_KEEP_BUFFERS``), so the repeater that placement
put on each of these wires stays (in run R35 the repair had taken out
``s_axis_tlast``'s, which made that run's -3.2 ps; Floorplan and Clocking
Notes, section 11.2). The views read these inputs better than flat timing,
so the top's sign-off reads them with more setup slack than this table;
they are also the top's worst hold paths at its sign-off (+5.5 ps on
``s_axis_tkeep[3]``). The frame input also holds by the least of the
buses, 18.3 ps at FF. In ``shift`` every bus meets setup by at least
2,544 ps in flat timing (``m_axis`` into the frame partition).

The partition-level port slacks of the routed partitions are given below,
at SS in ``func``, from their sign-off runs against the budgets of the
Floorplan and Clocking Notes.

.. table:: Worst partition port paths, routed

   ============ =================================== ============= ============
   Partition    Ports                               Slack (ps)    Run
   ============ =================================== ============= ============
   mse_lane     every port                          met           R23
   mse_frame    ``m_axis_tready`` to the skid       +5.9          R22
                registers
   mse_frame    ``s_axis_*`` to the ready decision  +6.7          R22
   mse_frame    ``ctx_*`` outputs                   +7.3          R22
   mse_frame    ``cfg_*`` outputs                   +8.7          R22
   mse_frame    ``bc_in_*`` to the station banks    +12.9         R22
   mse_frame    ``ct_*`` inputs                     +13.2         R22
   mse_frame    every other group                   +19.1 or more R22
   ============ =================================== ============= ============

The table is that of run R22; the ports of runs R24, R26 and R29 were
not broken down by group again. Run R29's frame partition meets setup
(+5.2 ps) on every path, port paths included, at its sign-off; its
frame inputs into the input registers had +3.6 to +22 ps in run R26 at
the same budget. Every port path of the
frame partition of run R22 meets its budget; its
setup misses are inside it (the lookup's ``look_attribute`` register and
the output stage's registers behind the slot multiplexer). The frame
partition of run R12 missed by up to 71.7 ps on its broadcast inputs, 41.1
ps on the frame input's ready decision and 24.6 ps on ``ctx_pn``. The
figures of run R22 come from an OpenSTA session run by hand on the final
database and SPEF at SS, with the functional SDC and the flow's corner
setup (``flow/scripts/load_corners.tcl``); no committed script reports
them.
