==================================================
Run R11: Routed Partitions and First Sign-Off Runs
==================================================

1 Runs
======

Both partitions were taken from the placement of runs R09 and R10 through
the tree, global route with repair, detailed routing, fill and GDS, and the
sign-off command was run on each with every check. The lane routed with no
violation in 45 minutes on 4 threads, and the frame partition in 30 minutes
on 8.

.. table:: Worst setup slack at SS in ``func`` by stage

   ========= ========= =========== ============== ============ ==========
   Level     Placed    Tree        Global route   Routed       Hold (FF)
   ========= ========= =========== ============== ============ ==========
   mse_lane  n/a       +4.8 ps     +0.3 ps        -12.1 ps     -1.2 ps
   mse_frame -3.9 ps   -33.1 ps    -48.9 ps       -71.5 ps     -1.4 ps
   ========= ========= =========== ============== ============ ==========

The lane's sign-off run read the same slack as the flow's own report: 10
endpoints of the AES round register miss by up to 12.1 ps, and two scan
links into the broadcast station miss hold by 1.2 ps. Every other lane check
that has run passed.

2 Frame partition
=================

The frame partition's run failed setup (-63 ps, 1,991 endpoints), output
setup (-43 ps on ``ctx_pn``), hold (-3.8 ps), slew (93 pins up to 361 ps
against 320 ps), static drop (1.71% on VDD and 1.53% on VSS against 1%, at
the beat delay line) and the structure check (six unread inputs, now listed
with reasons). Gate-level simulation failed at once because the lanes' RTL
assertions fired before any reset in runs that start every register at
random, which the lane now prevents. The RTL check failed too: it matched
7,698 of the netlist's registers but left 339 of the RTL's without a partner
(``u_blocks`` counters and ``u_egress`` read pointers that synthesis
renamed), and the random runs then differed on 146 outputs. That failure is
not explained yet.

.. code-block:: text

   Startpoint: bc_in_hpow[461] (input port clocked by clk)
   Endpoint: u_west_station/out_hpow[461]$_DFF_P_
     628.3  916.6 ^ input external delay
      68.3  986.6 ^ input7188/Y (BUFx2_ASAP7_75t_L)       33.6 fF, 225 ps slew
      89.4 1076.0 ^ u_west_station/out_hpow[461]$_DFF_P_/D      331 ps slew
            1087.0 ^ u_west_station/out_hpow[461]$_DFF_P_/CLK   234 ps latency
     -71.5   slack (VIOLATED)

Each broadcast input enters on the north edge and feeds both station banks,
93 um apart, through one port buffer, and the station registers are clocked
about 50 ps ahead of the 288 ps mean arrival that the budgets count from.
The second frame run therefore keeps 268 ps inside for the band buses,
repairs slew and capacitance with 20% in hand, and places its M5 and M6
straps at 2.7 um.

3 ECO
=====

The ECO stage repairs on the extracted parasitics of the routed database
and routes again. Three tries failed.

.. table:: ECO tries

   =============================================== ==========================================
   Try                                             Result
   =============================================== ==========================================
   Lane, wires of touched nets destroyed           1,218,789 violations beside the old wires
   Lane, every wire routed again from the guides   routed clean, but two sized-up cells kept
                                                   their overlap, because every placed cell
                                                   had been locked
   Frame partition                                 repair_timing stopped with RSZ-0075 on the
                                                   broadcast inputs and a segmentation fault
   =============================================== ==========================================

The ECO now locks only the cells that the repair left as they were. No level
is finished from its ECO database yet, so the lane's 12.1 ps setup and
1.2 ps hold misses stand in the pending list.
