========================================
Run R12: Frame Partition, Second Layout
========================================

1 Changes
=========

After run R11 the frame partition was laid out again from synthesis with
three changes: 268 ps inside for the band buses (560 ps outside), slew and
capacitance repair with 20% of each limit in hand after the tree and at
global route, and M5 and M6 supply straps at 2.7 um instead of 5.4 um for
the static drop. The RTL was that of run R11, apart from the checks.

2 Figures
=========

The table below compares the two layouts at SS in ``func``.

.. table:: Frame partition layouts

   ============== =========== =========== ============== ============ =========
   Run            Placed (ps) Tree (ps)   Global route   Routed (ps)  Hold (ps)
   ============== =========== =========== ============== ============ =========
   R11            -3.9        -33.1       -48.9          -71.5        -1.4
   R12            -3.8        -34.3       -111.7         -72.9        -1.9
   ============== =========== =========== ============== ============ =========

Routed TNS went from -32.1 ns to -29.6 ns. The repair after the tree left
only the frame input's ready decision (-34 ps) and one ``ctx_pn`` output
(-9 ps), with a TNS of -91 ps against -981 ps in run R11. Global routing then
showed the broadcast inputs at up to 542 ps of slew at the station registers.

3 Cause
=======

The routed worst paths are unchanged. Every broadcast input still reaches
both station banks through the one BUFx2 that port buffering put at its
pin, which drives 38 fF with 250 ps of slew, and the wires to the banks end
with 512 ps of slew.

.. code-block:: text

   Startpoint: bc_in_hpow[459] (input port clocked by clk)
   Endpoint: u_east_station/out_hpow[459]$_DFF_P_
     560.0  842.1 ^ input external delay
      56.7  900.4 ^ input6851/Y (BUFx2_ASAP7_75t_L)       38.2 fF, 250 ps slew
     162.7 1063.1 ^ u_east_station/out_hpow[459]$_DFF_P_/D      512 ps slew
     -73.9  990.2   library setup time
     -72.9   slack (VIOLATED)

Repair with a slew margin did not split these nets, as the ECO's
``RSZ-0075 makeBufferedNet failed`` on the same port buffers in run R11
suggested. The next layout must buffer each broadcast input to each bank
explicitly after port buffering. The frame input's ready decision
(-41 ps routed) and the lookup's record and attribute loads (-36 to -51 ps)
are the other misses. This layout is the one that the top and the sign-off
runs use.
