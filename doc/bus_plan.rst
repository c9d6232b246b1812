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
on the routed netlists and SPEF of run R24 (the top and the frame
partition) and run R23 (the lane), with propagated clocks. Setup is at SS
and hold at FF, in ``func``; a crossing between partitions is timed at the
receiving partition's input, and a crossing to the top at the top's loads.

.. table:: Flat post-route slack of each bus, func (ps)

   ========== ======== ======== ============ ===========
   Bus        From     To       Setup at SS  Hold at FF
   ========== ======== ======== ============ ===========
   ``bc``     top      frame    197.7        25.7
   ``bc``     frame    lane 1   359.2        48.0
   ``bc``     frame    lane 2   424.6        48.8
   ``bc``     lane 1   lane 0   313.1        65.6
   ``bc``     lane 2   lane 3   310.2        68.8
   ``blk``    frame    lane 1   276.8        73.2
   ``blk``    frame    lane 2   371.4        60.0
   ``blk``    lane 1   lane 0   317.2        59.8
   ``blk``    lane 2   lane 3   314.3        63.1
   ``ct``     lane 0   lane 1   374.9        66.2
   ``ct``     lane 1   frame    428.8        46.2
   ``ct``     lane 2   frame    408.8        49.2
   ``ct``     lane 3   lane 2   376.6        66.0
   ``ph``     lane 0   lane 1   355.7        53.1
   ``ph``     lane 1   frame    423.5        46.4
   ``ph``     lane 2   frame    389.7        51.5
   ``ph``     lane 3   lane 2   364.5        52.8
   ``cfg``    top      frame    382.9        42.5
   ``cfg``    frame    top      146.0        45.8
   ``ctx``    frame    top      69.2         11.4
   ``s_axis`` top      frame    -39.2        39.3
   ``s_axis`` frame    top      67.4         145.9
   ``m_axis`` top      frame    89.4         34.1
   ``m_axis`` frame    top      226.8        87.3
   ``rst_n``  top      frame    216.3        227.7
   ``rst_n``  top      lane 0   199.0        238.7
   ``rst_n``  top      lane 1   198.6        239.9
   ``rst_n``  top      lane 2   259.2        201.5
   ``rst_n``  top      lane 3   255.5        203.8
   ``scan``   top      frame    94.2         26.6
   ``scan``   top      lane 0   106.8        26.5
   ``scan``   top      lane 1   117.3        27.0
   ``scan``   top      lane 2   135.3        27.2
   ``scan``   top      lane 3   122.5        28.6
   ``scan``   frame    top      211.4        63.3
   ``scan``   lanes    top      252.3        53.5
   ========== ======== ======== ============ ===========

Every chain hop has at least 276 ps of setup slack and 46 ps of hold
slack. The one miss is the frame input into the frame partition's input
ready decision (``s_axis_tkeep`` into ``u_ingress/u_ready_port``,
-39.2 ps; -55.9 ps into ``u_ingress/in_data`` in run R23, before the
top's port buffers became BUFx6f). The top's own sign-off passes the same
path. The two read the top's port budgets from different clocks: the
top's SDC counts them from the register nearest the mean clock arrival of
every register in the session, which at the top's own level are the
top's registers (449.5 ps at SS) and flat are the registers of all levels
(489.4 ps), because the partitions' registers are clocked 34 to 54 ps after
the top's (frame 487.9 ps, lanes 483.6 to 503.0 ps). The top's tree
balanced them at the tree stage on placement parasitics and on the middle
of each view's shortest and longest clock path, and routing took more
from the top's own tree than from the partitions' branches. The
``ctx`` outputs meet setup by 69.2 ps, with 11.4 ps of hold. In ``shift``
every bus meets setup by at least 2.5 ns, now with the lanes' scan
outputs timed (Floorplan and Clocking Notes, section 13).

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

The table is that of run R22; run R24's ports were not broken down by
group again. Its 14 setup misses are register to register inside the
partition (the input queue's head entry into the order count, and the
order read pointer into the message registers). Every port path of the
frame partition of run R22 meets its budget; its
setup misses are inside it (the lookup's ``look_attribute`` register and
the output stage's registers behind the slot multiplexer). The frame
partition of run R12 missed by up to 71.7 ps on its broadcast inputs, 41.1
ps on the frame input's ready decision and 24.6 ps on ``ctx_pn``. The
figures of run R22 come from an OpenSTA session run by hand on the final
database and SPEF at SS, with the functional SDC and the flow's corner
setup (``flow/scripts/load_corners.tcl``); no committed script reports
them.
