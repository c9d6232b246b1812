==============
MSE-TX Run Log
==============

1 Runs
======

Every flow run that decided something is listed below, with the stage it
reached. Timing is at SS (0.63 V, 100 C) in the functional mode with scan
flops, 5% OCV and 25 ps of setup uncertainty. Up to run R08 it comes from
placement parasitics with ideal clocks and hold is at SS. From run R09 on,
clocks are propagated, hold is at FF, and routed figures come from the
extracted parasitics of the sign-off run, whose DRC column is the router's
own count. In run R32 the top's rows from the tree to the first ECO round
are the flow's own, with 65 ps of extra setup uncertainty at the frame
partition's clock pin, and its rows for the second and third rounds come
from sign-off. In runs R33 to R35 every row is the flow's own reading,
the routed rows from its extraction; the last rows of R33 equal the
sign-off's setup and functional hold, and R33's top row comes from its
sign-off, run afterwards. In run R35 the top's rows up to
its second ECO round carry the frame pin's 65 ps of extra setup
uncertainty, and its last row, and the frame partition's, come from
sign-off. Runs R36 and R37 are the flow's own readings throughout. Their
top rows from the global route on count the frame inputs' budget from a
register that the SDC picked before any parasitics were loaded, 40.5 ps
after the routed mean at SS; with the register picked on the routed
parasitics, the top's first ECO round reads +6.8 ps of setup and -0.9 ps
of hold (see the R36 record). R37's third round times the fast corner
alone, so its setup figure is that corner's. From run R38 on the flow
reads the SDC again once a stage's parasitics are loaded, so the rows
from the global route on count the port budgets from a register picked
on those parasitics, as sign-off does; R38's lane and frame partition
rows after the tree come from a resumed build (see the R38 record). Run
R40 is one uninterrupted clean-checkout build of the same flow; its
last partition rows equal their sign-off, and its top's last row comes
from sign-off, its rows before it carrying the frame pin's 65 ps. R41's row is
the frame partition's tree without mirroring, from R40's placement. R42's
rows are a trial of both partitions from R40's placement with the fitted
layer capacitance, to detailed routing, in trial folders. R44's rows are
the flow's own readings; its last partition rows equal their sign-off, and
its top's rows carry the frame pin's 65 ps. R46's row is the synthesis of
the frame partition with the ICV register, and R47's rows are the flow's
own readings, its top's with the frame pin's 65 ps (the last ECO round
in the fast corner's session alone, so its setup reading is the fast
corner's). R48's rows are the flow's own readings of a clean build in a
fresh clone of commit 21d20da, and R49's the flow's own readings of the
lane and the top of commit a74c806 beside R48's frame partition, its
top's with the frame pin's 65 ps, its top's third ECO round in the fast
corner's session alone (so its setup reading is the fast corner's), and
its last top row from sign-off. R50's rows are the flow's own readings of
the lane and the frame partition of commit 695dda5, built from an empty
build folder; the frame partition's later ECO rounds and the top had not
run when they were taken.

.. table:: Runs

   ===== ========== ========== ========== =========== ========= ========= ========= ====== =============
   Run   Level      Stage      WNS (ps)   TNS (ps)    Hold (ps) Overflow  DRC       Cells  Area (um2)
   ===== ========== ========== ========== =========== ========= ========= ========= ====== =============
   R01   mse_lane   synthesis  n/a        n/a         n/a       n/a       n/a       30,941 4,031
   R01   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       48,853 7,340
   R01   mse_tx     synthesis  n/a        n/a         n/a       n/a       n/a       5,325  791 + SRAMs
   R02   mse_lane   placement  +1.5       0           +15.1     not run   not run   33,880 4,613
   R02   mse_frame  placement  -343.4     -970,401    +15.8     not run   not run   56,257 n/a
   R02   mse_tx     placement  -123.7     -535.8      +39.3     not run   not run   7,264  n/a
   R06   mse_lane   placement  +1.5       0           +15.1     not run   not run   33,880 4,613
   R06   mse_frame  placement  -65.6      -53,574.9   +17.1     not run   not run   53,803 8,674
   R06   mse_tx     placement  -75.9      -328.7      +38.8     not run   not run   7,280  n/a
   R07   mse_tx     placement  -4.0       -4.0        +38.9     not run   not run   7,683  n/a
   R08   mse_frame  placement  -11.4      -208.2      +10.0     not run   not run   53,248 n/a
   R08   mse_tx     placement  -5.6       -5.6        +39.1     not run   not run   7,622  n/a
   R09   mse_lane   tree       -92.8      -4,262.3    +1.8      not run   not run   n/a    n/a
   R09   mse_frame  tree       -136.8     -7,267.5    +2.7      not run   not run   n/a    n/a
   R09   mse_lane   tree       -0.3       -0.3        +7.0      not run   not run   n/a    n/a
   R10   mse_frame  tree       -33.1      -980.6      +1.3      not run   not run   n/a    n/a
   R11   mse_lane   routed     -12.1      -44.8       -1.2      0         0         38,521 5,028
   R11   mse_frame  routed     -71.5      -32,068.3   -1.4      0         0         n/a    n/a
   R12   mse_frame  routed     -71.7      -29,250     -3.5      0         0         57,343 7,469
   R13   mse_tx     placement  -144.0     -209.8      n/a       not run   not run   n/a    n/a
   R13   mse_tx     tree       -89.4      n/a         -234.9    not run   not run   n/a    n/a
   R13   mse_tx     global     -332.3     -21,613.4   -297.2    681       not run   n/a    n/a
   R13   mse_tx     global     -352.0     -24,999.6   -352.9    681       stopped   n/a    n/a
   R13   mse_tx     placement  -17.3      -45.0       n/a       not run   not run   n/a    n/a
   R13   mse_tx     tree       -74.9      -255.0      -6.1      not run   not run   n/a    n/a
   R13   mse_tx     global     -297.5     -1,499.2    -93.9     0         stopped   n/a    n/a
   R13   mse_tx     placement  -221.8     -254.7      n/a       not run   not run   n/a    n/a
   R13   mse_tx     tree       -54.4      n/a         -81.4     not run   not run   n/a    n/a
   R13   mse_tx     global     -107.5     -263.3      -128.5    0         running   n/a    n/a
   R14   mse_tx     tree       -5.0       n/a         -7.1      not run   not run   n/a    n/a
   R14   mse_tx     global     -25.9      -81.7       +4.0      0         not run   n/a    n/a
   R14   mse_tx     routed     -15.1      -73.5       -6.8      0         2         n/a    n/a
   R15   mse_frame  global     n/a        n/a         n/a       191       stopped   n/a    n/a
   R15   mse_frame  global     -197.5     -13,307.1   -4.7      0         stopped   n/a    n/a
   R16   mse_frame  routed     -137.5     -33,782.3   -0.7      0         0         n/a    n/a
   R17   mse_lane   routed     +0.99      0           +2.74     0         0         38,583 5,033
   R18   mse_tx     global     -23.5      -23.5       +15.0     0         not run   n/a    n/a
   R18   mse_tx     routed     -10.1      -30.6       +13.2     0         275       10,705 1,532 + SRAMs
   R19   mse_tx     routed     -10.1      -30.6       +13.2     0         0         n/a    n/a
   R20   mse_frame  placement  +2.2       n/a         n/a       not run   not run   n/a    7,736
   R20   mse_frame  tree       -10.8      n/a         +3.4      not run   not run   n/a    n/a
   R20   mse_frame  global     -37.1      -2,500      n/a       0         not run   n/a    n/a
   R20   mse_frame  routed     -92.4      n/a         n/a       0         0         n/a    n/a
   R21   mse_frame  tree       -13.3      -68.2       -54.4     not run   not run   n/a    n/a
   R21   mse_frame  global     -62.8      -4,900      n/a       0         stopped   n/a    n/a
   R22   mse_lane   global     -7.3       -17.2       +3.8      0         not run   n/a    n/a
   R22   mse_lane   routed     -30.0      -333.7      n/a       0         0         n/a    n/a
   R22   mse_lane   ECO        -10.1      -12.3       +2.7      0         0         n/a    5,059
   R22   mse_frame  global     -56.6      -5,059.1    +2.4      0         not run   n/a    n/a
   R22   mse_frame  routed     -84.0      -15,097.5   +1.6      0         0         n/a    n/a
   R22   mse_frame  ECO        -45.8      -250.7      +2.1      0         0         n/a    n/a
   R22   mse_frame  ECO 2      -22.1      -87.7       +2.6      0         0         n/a    8,040
   R22   mse_tx     placement  +4.8       0           n/a       not run   not run   n/a    n/a
   R22   mse_tx     tree       +0.1       0           +8.6      not run   not run   n/a    n/a
   R22   mse_tx     global     +1.4       0           +14.8     0         stopped   n/a    n/a
   R23   mse_lane   global     -1.1       -1.1        +4.0      0         not run   n/a    n/a
   R23   mse_lane   routed     -8.8       -42.1       +1.7      0         0         n/a    n/a
   R23   mse_lane   ECO        +2.1       0           +2.3      0         0         38,885 5,054
   R23   mse_tx     placement  +4.8       0           n/a       not run   not run   n/a    n/a
   R23   mse_tx     tree       +5.7       0           +9.2      not run   not run   n/a    n/a
   R23   mse_tx     global     +1.1       0           +6.7      0         not run   n/a    n/a
   R23   mse_tx     routed     +28.8      0           -8.7      0         0         n/a    n/a
   R23   mse_tx     ECO        +27.7      0           +13.9     0         0         11,064 n/a
   R23   mse_tx     ECO, rep.  +34.9      0           +14.8     0         0         11,067 n/a
   R24   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       48,999 7,567
   R24   mse_frame  placement  +20.9      0           n/a       not run   not run   n/a    n/a
   R24   mse_frame  tree       -3.5       -3.5        +3.1      not run   not run   n/a    n/a
   R24   mse_frame  global     -46.0      -6,418.7    +3.1      0         not run   n/a    n/a
   R24   mse_frame  routed     -71.4      -10,230.9   -2.1      0         0         n/a    n/a
   R24   mse_frame  ECO        -28.4      -215.6      +3.1      0         0         n/a    n/a
   R24   mse_frame  ECO 2      -14.6      -70.0       +3.1      0         0         58,229 7,809
   R24   mse_tx     placement  +17.4      0           n/a       not run   not run   n/a    n/a
   R24   mse_tx     tree       +14.9      0           +9.1      not run   not run   n/a    n/a
   R24   mse_tx     global     +1.1       0           +14.9     0         not run   n/a    n/a
   R24   mse_tx     routed     -8.5       -8.5        -7.9      0         0         n/a    n/a
   R24   mse_tx     ECO        +11.4      0           +12.7     0         0         10,927 1,555
   R25   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       48,071 7,504
   R25   mse_frame  placement  -6.3       -8.3        n/a       not run   not run   n/a    n/a
   R25   mse_frame  tree       -29.3      -88.8       +1.1      not run   not run   n/a    n/a
   R25   mse_frame  global     -83.8      -6,789.8    +3.5      0         not run   n/a    n/a
   R25   mse_frame  routed     -155.6     -14,888.1   -3.6      0         0         n/a    n/a
   R25   mse_frame  ECO        -40.9      -662.3      +2.9      0         0         n/a    n/a
   R25   mse_frame  ECO 2      -24.3      -103.5      +2.7      0         0         n/a    n/a
   R26   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       47,437 7,453
   R26   mse_frame  placement  +20.2      0           n/a       not run   not run   n/a    n/a
   R26   mse_frame  tree       +4.7       0           +2.8      not run   not run   n/a    n/a
   R26   mse_frame  global     -66.1      -4,724.6    +1.8      0         not run   n/a    n/a
   R26   mse_frame  routed     -93.9      -10,185.7   +0.8      0         0         n/a    n/a
   R26   mse_frame  ECO        -8.9       -25.0       +3.6      0         0         n/a    n/a
   R26   mse_frame  ECO 2      -6.9       -34.9       +3.6      0         0         56,363 7,706
   R26   mse_tx     placement  +18.3      0           n/a       not run   not run   n/a    n/a
   R26   mse_tx     tree       +24.4      0           +12.8     not run   not run   n/a    n/a
   R26   mse_tx     global     +2.6       0           +15.0     0         not run   n/a    n/a
   R26   mse_tx     routed     +19.7      0           -1.6      0         0         n/a    n/a
   R26   mse_tx     ECO        +9.5       0           +14.0     0         0         11,159 1,562
   R27   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       n/a    7,436
   R27   mse_frame  placement  +23.5      0           n/a       not run   not run   n/a    n/a
   R27   mse_frame  tree       +9.8       0           +2.7      not run   not run   n/a    n/a
   R27   mse_frame  global     -178.3     -6,623.0    -0.1      0         not run   n/a    n/a
   R28   mse_tx     placement  +18.3      0           n/a       not run   not run   n/a    n/a
   R28   mse_tx     tree       +19.3      0           +12.8     not run   not run   n/a    n/a
   R28   mse_tx     global     +3.7       0           +15.0     0         not run   n/a    n/a
   R28   mse_tx     routed     -4.4       -4.4        -6.9      0         0         n/a    n/a
   R28   mse_tx     ECO        +11.7      0           +14.3     0         0         n/a    n/a
   R29   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       46,958 7,405
   R29   mse_frame  placement  +21.7      0           n/a       not run   not run   n/a    n/a
   R29   mse_frame  tree       +17.4      0           +3.0      not run   not run   n/a    n/a
   R29   mse_frame  global     -52.0      -1,085.2    +3.5      0         not run   n/a    n/a
   R29   mse_frame  routed     -97.4      -3,806.6    -0.5      0         0         n/a    n/a
   R29   mse_frame  ECO        -55.0      -77.3       +3.4      0         0         n/a    n/a
   R29   mse_frame  ECO 2      -1.8       -1.8        +3.1      0         0         n/a    n/a
   R29   mse_frame  ECO 3      +5.2       0           +3.0      0         0         55,493 7,611
   R31   mse_tx     placement  +10.8      0           n/a       not run   not run   n/a    n/a
   R31   mse_tx     tree       +19.1      0           +12.7     not run   not run   n/a    n/a
   R31   mse_tx     global     +2.8       0           +12.5     0         not run   n/a    n/a
   R31   mse_tx     routed     +40.1      0           -9.5      0         0         n/a    n/a
   R31   mse_tx     ECO        +19.6      0           +3.3      0         0         11,751 1,615
   R32   mse_tx     tree       -14.3      -33.1       +12.7     not run   not run   n/a    n/a
   R32   mse_tx     global     -7.2       -11.5       +11.5     0         not run   n/a    n/a
   R32   mse_tx     routed     +2.0       0           -12.8     0         0         n/a    n/a
   R32   mse_tx     ECO        +4.2       0           +2.2      0         0         n/a    n/a
   R32   mse_tx     ECO 2      +43.6      0           -0.2      0         0         n/a    n/a
   R32   mse_tx     ECO 3      +43.4      0           +7.6      0         0         11,299 1,580
   R33   mse_lane   placement  -4.0       -5.6        n/a       not run   not run   n/a    n/a
   R33   mse_lane   tree       +16.1      0           +2.6      not run   not run   n/a    n/a
   R33   mse_lane   global     +0.4       0           +3.2      0         not run   n/a    n/a
   R33   mse_lane   routed     -8.1       -61.5       +1.9      0         0         n/a    n/a
   R33   mse_lane   ECO        +7.6       0           +2.9      0         0         38,852 5,052
   R33   mse_frame  placement  +21.7      0           n/a       not run   not run   n/a    n/a
   R33   mse_frame  tree       +17.4      0           +3.0      not run   not run   n/a    n/a
   R33   mse_frame  global     -29.5      -281.6      +2.9      0         not run   n/a    n/a
   R33   mse_frame  routed     -78.7      -2,533.7    +0.9      0         0         n/a    n/a
   R33   mse_frame  ECO        -92.0      -1,635.4    +2.7      0         0         n/a    n/a
   R33   mse_frame  ECO 2      -1.8       -1.8        +2.3      0         0         n/a    n/a
   R33   mse_frame  ECO 3      -2.7       -3.3        +2.8      0         0         55,512 7,612
   R33   mse_tx     ECO 3      -1.4       -2.0        +8.8      0         0         11,377 1,584
   R34   mse_frame  ECO 4      -20.3      -105.0      +3.1      0         0         n/a    n/a
   R35   mse_frame  ECO 3      +7.1       0           +3.9      0         0         55,512 7,613
   R35   mse_tx     placement  +13.0      0           n/a       not run   not run   n/a    n/a
   R35   mse_tx     tree       -24.1      -82.6       +12.8     not run   not run   n/a    n/a
   R35   mse_tx     global     +0.9       0           +3.4      0         not run   n/a    n/a
   R35   mse_tx     routed     +21.1      0           +2.8      0         0         n/a    n/a
   R35   mse_tx     ECO        +20.8      0           +4.6      0         0         n/a    n/a
   R35   mse_tx     ECO 2      +19.9      0           +4.5      0         0         n/a    n/a
   R35   mse_tx     ECO 3      +49.8      0           +8.4      0         0         11,337 1,576
   R36   mse_lane   placement  -4.0       -5.6        n/a       not run   not run   n/a    n/a
   R36   mse_lane   tree       +13.8      0           +2.9      not run   not run   n/a    n/a
   R36   mse_lane   global     +0.4       0           +3.8      0         not run   n/a    n/a
   R36   mse_lane   routed     -9.8       -59.9       +0.8      0         0         n/a    n/a
   R36   mse_lane   ECO        +4.9       0           +1.0      0         0         38,863 n/a
   R36   mse_frame  placement  +21.7      0           n/a       not run   not run   n/a    n/a
   R36   mse_frame  tree       +17.4      0           +3.0      not run   not run   n/a    n/a
   R36   mse_frame  global     -29.5      -281.6      +2.9      0         not run   n/a    n/a
   R36   mse_frame  routed     -78.7      -2,533.7    +0.9      0         0         n/a    n/a
   R36   mse_frame  ECO        -104.3     -1,922.7    +3.1      0         0         n/a    n/a
   R36   mse_frame  ECO 2      +15.8      0           +0.8      0         0         n/a    n/a
   R36   mse_frame  ECO 3      -22.6      -77.7       +1.2      0         0         55,527 n/a
   R36   mse_tx     placement  +6.9       0           n/a       not run   not run   n/a    n/a
   R36   mse_tx     tree       -26.9      -83.2       +12.7     not run   not run   n/a    n/a
   R36   mse_tx     global     -51.5      -236.5      +15.0     0         not run   n/a    n/a
   R36   mse_tx     routed     -35.1      -140.9      +1.2      0         0         n/a    n/a
   R36   mse_tx     ECO        -33.0      -129.2      +12.9     0         0         n/a    n/a
   R37   mse_frame  ECO 4      +13.0      0           +3.9      0         0         n/a    n/a
   R37   mse_tx     ECO 2      -32.2      -124.5      +12.5     0         0         n/a    n/a
   R37   mse_tx     ECO 3      +134.9     0           +4.5      0         0         n/a    n/a
   R38   mse_lane   placement  -4.0       -5.6        n/a       not run   not run   n/a    n/a
   R38   mse_lane   tree       +15.3      0           +0.8      not run   not run   n/a    n/a
   R38   mse_lane   global     -12.6      -80.8       +2.0      0         not run   n/a    n/a
   R38   mse_lane   routed     -33.9      -145.8      +1.2      0         0         n/a    n/a
   R38   mse_lane   ECO        +4.1       0           +3.5      0         0         n/a    n/a
   R38   mse_frame  placement  +21.7      0           n/a       not run   not run   n/a    n/a
   R38   mse_frame  tree       +17.4      0           +3.0      not run   not run   n/a    n/a
   R38   mse_frame  global     -69.4      -817.1      +3.3      0         not run   n/a    n/a
   R38   mse_frame  routed     -82.2      -3,663.8    -0.6      0         0         n/a    n/a
   R38   mse_frame  ECO        +6.6       0           +2.8      0         0         n/a    n/a
   R38   mse_frame  ECO 2      +10.1      0           +3.7      0         0         n/a    n/a
   R38   mse_frame  ECO 3      +11.1      0           +3.6      0         0         n/a    n/a
   R38   mse_tx     placement  +20.6      0           n/a       not run   not run   n/a    n/a
   R38   mse_tx     tree       -41.3      -150.1      +12.0     not run   not run   n/a    n/a
   R38   mse_tx     global     -18.2      -44.5       +9.5      0         not run   n/a    n/a
   R38   mse_tx     routed     +2.2       0           +4.5      0         0         n/a    n/a
   R38   mse_tx     ECO        +2.5       0           +6.8      0         0         n/a    n/a
   R38   mse_tx     ECO 2      +3.6       0           +6.5      0         0         n/a    n/a
   R39   mse_tx     ECO        +6.6       0           +5.0      0         0         n/a    n/a
   R40   mse_lane   placement  -4.0       -5.6        n/a       not run   not run   n/a    n/a
   R40   mse_lane   tree       +10.4      0           +2.7      not run   not run   n/a    n/a
   R40   mse_lane   global     -0.3       -0.3        +3.0      0         not run   n/a    n/a
   R40   mse_lane   routed     -11.5      -55.8       +0.8      0         0         n/a    n/a
   R40   mse_lane   ECO        +4.1       0           +3.0      0         0         38,928 5,058
   R40   mse_frame  placement  +21.7      0           n/a       not run   not run   n/a    n/a
   R40   mse_frame  tree       +17.4      0           +3.0      not run   not run   n/a    n/a
   R40   mse_frame  global     -29.5      -281.6      +2.3      0         not run   n/a    n/a
   R40   mse_frame  routed     -84.2      -2,344.5    +0.7      0         0         n/a    n/a
   R40   mse_frame  ECO        +12.4      0           +2.5      0         0         n/a    n/a
   R40   mse_frame  ECO 2      +14.4      0           +2.8      0         0         n/a    n/a
   R40   mse_frame  ECO 3      +13.2      0           +3.5      0         0         55,542 7,615
   R40   mse_tx     placement  +17.1      0           n/a       not run   not run   n/a    n/a
   R40   mse_tx     tree       -14.1      -31.3       +11.6     not run   not run   n/a    n/a
   R40   mse_tx     global     -11.3      -27.5       +1.7      0         not run   n/a    n/a
   R40   mse_tx     routed     +3.2       0           +2.7      0         0         n/a    n/a
   R40   mse_tx     ECO        +3.0       0           +6.5      0         0         n/a    n/a
   R40   mse_tx     ECO 2      +4.5       0           +5.5      0         0         n/a    n/a
   R40   mse_tx     sign-off   +23.0      0           +5.5      0         0         n/a    n/a
   R41   mse_frame  tree       +17.7      0           +4.0      not run   not run   n/a    n/a
   R42   mse_lane   tree       -25.0      -814.3      +3.4      not run   not run   n/a    n/a
   R42   mse_lane   global     -1.3       -1.3        +3.9      0         not run   n/a    n/a
   R42   mse_lane   routed     -2.8       -2.8        -4.2      0         0         n/a    n/a
   R42   mse_frame  tree       +15.8      0           +3.5      not run   not run   n/a    n/a
   R42   mse_frame  global     -40.7      -917.9      +1.5      0         not run   n/a    n/a
   R42   mse_frame  routed     -62.8      -2,398.5    -1.4      0         0         n/a    n/a
   R44   mse_lane   placement  -5.3       -11.3       n/a       not run   not run   n/a    n/a
   R44   mse_lane   tree       -30.2      -614.5      +3.7      not run   not run   n/a    n/a
   R44   mse_lane   global     -0.5       -0.5        +4.0      0         not run   n/a    n/a
   R44   mse_lane   routed     -4.0       -12.7       -0.9      0         0         n/a    n/a
   R44   mse_lane   ECO        +10.0      0           -0.2      0         0         n/a    n/a
   R44   mse_frame  placement  +24.2      0           n/a       not run   not run   n/a    n/a
   R44   mse_frame  tree       +9.3       0           +1.7      not run   not run   n/a    n/a
   R44   mse_frame  global     -56.2      -1,162.0    +2.7      0         not run   n/a    n/a
   R44   mse_frame  routed     -83.8      -4,450.2    -0.5      0         0         n/a    n/a
   R44   mse_frame  ECO        +11.0      0           +3.4      0         0         n/a    n/a
   R44   mse_frame  ECO 2      +14.0      0           +3.0      0         0         n/a    n/a
   R44   mse_frame  ECO 3      +18.5      0           +3.2      0         0         n/a    n/a
   R44   mse_tx     placement  +2.3       0           n/a       not run   not run   n/a    n/a
   R44   mse_tx     tree       -30.5      -144.0      +11.4     not run   not run   n/a    n/a
   R44   mse_tx     global     -5.3       -9.9        +14.0     0         not run   n/a    n/a
   R44   mse_tx     ECO        +26.8      0           +8.2      0         0         n/a    n/a
   R44   mse_tx     ECO 2      +27.3      0           +8.1      0         0         n/a    n/a
   R46   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       47,317 7,471
   R47   mse_lane   placement  -5.7       -78.3       n/a       not run   not run   n/a    n/a
   R47   mse_lane   tree       -10.5      -10.5       +3.5      not run   not run   n/a    n/a
   R47   mse_lane   global     -23.0      -26.0       +3.4      0         not run   n/a    n/a
   R47   mse_lane   routed     -22.1      -110.1      -1.8      0         0         n/a    n/a
   R47   mse_lane   ECO        +2.2       0           +5.8      0         0         n/a    n/a
   R47   mse_frame  placement  +21.5      0           n/a       not run   not run   n/a    n/a
   R47   mse_frame  tree       +13.1      0           -1.4      not run   not run   n/a    n/a
   R47   mse_frame  global     -39.7      -261.0      +1.1      0         not run   n/a    n/a
   R47   mse_frame  routed     -77.2      -930.7      -0.8      0         0         n/a    n/a
   R47   mse_frame  ECO        +11.9      0           +6.4      0         0         n/a    n/a
   R47   mse_frame  ECO 2      +18.1      0           +6.4      0         0         n/a    n/a
   R47   mse_frame  ECO 3      +12.1      0           +6.1      0         0         n/a    n/a
   R47   mse_tx     placement  +7.8       0           n/a       not run   not run   n/a    n/a
   R47   mse_tx     tree       -11.6      -42.1       +14.6     not run   not run   n/a    n/a
   R47   mse_tx     global     +1.1       0           +14.0     0         not run   n/a    n/a
   R47   mse_tx     routed     +18.3      0           -4.9      0         0         n/a    n/a
   R47   mse_tx     ECO        +18.6      0           -1.8      0         0         n/a    n/a
   R47   mse_tx     ECO 2      +15.5      0           +3.6      0         0         n/a    n/a
   R47   mse_tx     ECO 3      +143.9     0           +7.2      0         0         n/a    n/a
   R48   mse_lane   synthesis  n/a        n/a         n/a       n/a       n/a       30,455 3,986
   R48   mse_lane   placement  -5.7       -78.3       n/a       not run   not run   n/a    n/a
   R48   mse_lane   tree       -10.5      -10.5       +3.5      not run   not run   n/a    n/a
   R48   mse_lane   global     -23.0      -26.0       +3.4      0         not run   n/a    n/a
   R48   mse_lane   routed     -22.1      -110.1      -1.8      0         0         n/a    n/a
   R48   mse_lane   ECO        +2.2       0           +5.8      0         0         n/a    n/a
   R48   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       47,542 7,497
   R48   mse_frame  placement  +22.2      0           n/a       not run   not run   n/a    n/a
   R48   mse_frame  tree       +11.5      0           +3.7      not run   not run   n/a    n/a
   R48   mse_frame  global     -35.7      -275.1      +3.0      0         not run   n/a    n/a
   R48   mse_frame  routed     -59.5      -2,242.8    -1.3      0         0         n/a    n/a
   R48   mse_frame  ECO        +8.8       0           +6.2      0         0         n/a    n/a
   R48   mse_frame  ECO 2      +15.1      0           +6.1      0         0         n/a    n/a
   R48   mse_frame  ECO 3      +11.9      0           +7.5      0         0         n/a    n/a
   R48   mse_tx     synthesis  n/a        n/a         n/a       n/a       n/a       5,519  n/a
   R48   mse_tx     placement  +4.7       0           n/a       not run   not run   n/a    n/a
   R48   mse_tx     tree       -22.9      -118.5      +13.0     not run   not run   n/a    n/a
   R48   mse_tx     global     +1.4       0           +15.0     0         not run   n/a    n/a
   R48   mse_tx     routed     +22.1      0           -3.6      0         0         n/a    n/a
   R48   mse_tx     ECO        +24.8      0           +7.3      0         0         n/a    n/a
   R48   mse_tx     ECO 2      +20.2      0           +8.4      0         0         n/a    n/a
   R49   mse_lane   synthesis  n/a        n/a         n/a       n/a       n/a       30,365 3,978
   R49   mse_lane   placement  -2.8       -20.3       n/a       not run   not run   n/a    n/a
   R49   mse_lane   tree       +15.7      0           +3.2      not run   not run   n/a    n/a
   R49   mse_lane   global     +2.4       0           +3.8      0         not run   n/a    n/a
   R49   mse_lane   routed     -0.1       -0.1        +0.6      0         0         n/a    n/a
   R49   mse_lane   ECO        +0.4       0           +5.0      0         0         n/a    n/a
   R49   mse_tx     synthesis  n/a        n/a         n/a       n/a       n/a       5,519  n/a
   R49   mse_tx     placement  +6.5       0           n/a       not run   not run   n/a    n/a
   R49   mse_tx     tree       -32.0      -173.3      +14.6     not run   not run   n/a    n/a
   R49   mse_tx     global     -3.8       -5.5        +15.0     0         not run   n/a    n/a
   R49   mse_tx     routed     +15.7      0           -0.1      0         0         n/a    n/a
   R49   mse_tx     ECO        +18.9      0           +0.3      0         0         n/a    n/a
   R49   mse_tx     ECO 2      +16.5      0           +7.9      0         0         n/a    n/a
   R49   mse_tx     ECO 3      +139.7     0           +7.1      0         0         n/a    n/a
   R49   mse_tx     sign-off   +18.3      0           +7.1      n/a       0         5,510  n/a
   R50   mse_lane   synthesis  n/a        n/a         n/a       n/a       n/a       30,365 3,978
   R50   mse_lane   placement  -2.8       -20.3       n/a       not run   not run   n/a    n/a
   R50   mse_lane   tree       +15.7      0           +3.2      not run   not run   n/a    n/a
   R50   mse_lane   global     +2.4       0           +3.8      0         not run   n/a    n/a
   R50   mse_lane   routed     -0.1       -0.1        +0.6      0         0         n/a    n/a
   R50   mse_lane   ECO        +0.4       0           +5.0      0         0         n/a    n/a
   R50   mse_frame  synthesis  n/a        n/a         n/a       n/a       n/a       47,373 7,483
   R50   mse_frame  placement  +16.9      0           n/a       not run   not run   n/a    n/a
   R50   mse_frame  tree       +11.2      0           +3.7      not run   not run   n/a    n/a
   R50   mse_frame  global     -39.2      -833.1      -3.7      0         not run   n/a    n/a
   R50   mse_frame  routed     -62.8      -3,156.8    -3.2      0         0         n/a    n/a
   R50   mse_frame  ECO        +0.9       0           +6.8      0         0         n/a    n/a
   ===== ========== ========== ========== =========== ========= ========= ========= ====== =============

2 Records
=========

Each run that decided something has a short record.

.. table:: Run records

   ===== =====================================================================
   Run   Record
   ===== =====================================================================
   R01   First synthesis, cell counts by class and the digit width
   R02   First placement and the frame partition's long paths
   R03   Late ICV in the sustained workload, and the choice of D = 27
   R04   A packer construct that Yosys and Verilator read differently
   R05   First mutants, and the tests added for the survivors
   R06   Placement after the frame partition's timing fixes
   R07   Top level with address and write registers beside the tables
   R08   Frame partition repaired with SLVT cells, and the top on its views
   R09   First clock trees and the late clock gate enables
   R10   Frame partition port paths and its station banks
   R11   Routed partitions, first sign-off runs and the ECO tries
   R12   Frame partition's second layout
   R13   Top level, first tree and global routing
   R14   Top clock plan trials, the first routed top and its sign-off findings
   R15   Frame partition with split broadcast inputs, placed before and after
         global placement
   R16   Frame partition with slot register copies and a broadcast minimum
         delay
   R17   Lane ECO on the routed database, signed off
   R18   Top level routed with its ECO, signed off but for the frame
         partition's paths, and flat timing
   R19   Top level with partition supply stacks of three columns
   R20   Frame partition with the registered record attribute and placement
         margins
   R21   Frame partition with the present port budgets, cut off in detailed
         routing
   R22   Every level again from a clean build folder, a second ECO round
         with useful skew for the frame partition, and the trials judged at
         global route
   R23   Lane with the second keystream entry's gate opened on every
         finished block and eight-cycle check waits, signed off; top level
         with a tie cell for each group of partition pins, routed clean and
         signed off but for output slew and the frame partition
   R24   Frame partition with one-hot selects and packed register arrays,
         which keep every register's RTL name; top level again on its views
         with stronger port buffers and port registers moved into the
         sign-off window
   R25   Frame partition with the message order's head register, its SRAM
         clock buffers and a minimum delay on the frame inputs (R25), then
         its input ready decision in a kept instance (R26); top level again
         on its views
   R27   Frame partition with the frame queue's head register (R27, stopped
         in detailed routing), a top trial with port repeaters and trimmed
         clock delay lines on run R26's partitions (R28), the frame
         partition with the prefetch head register and a third ECO round,
         signed off (R29), and the top on its views (R30 stopped; R31 signed
         off but for two slew checks)
   R32   Top level with grouped far clock sinks, the frame pin's setup
         margin, resistance-aware global routing, the frame partition's
         delay line kept, and second and third ECO rounds, signed off;
         flat timing met
   R33   Every level by make -j3 signoff from a clean checkout: lane signed
         off, frame partition failed on two output registers (setup) and on
         the ready input's shift hold; a fourth ECO round on it made setup
         worse (R34)
   R35   R33's frame partition with its third ECO round again, under the
         hold repair's fanout limit and 20 ps of setup in hand, signed off;
         the top from synthesis on its views with the ports of its own
         chains under their end flops; a try at keeping the untouched wires
         through an ECO round, dropped
   R36   Every level by make -j3 signoff from a clean checkout: lane signed
         off, frame partition failed on one slow net of 76 loads, top
         stopped in its second ECO round on a taken repeater name; trials
         on its databases with the net split and the names fixed (R37)
   R38   The port budgets' reference register picked on the loaded
         parasitics; every level by make -j3 signoff from a clean checkout,
         resumed once after the kernel stopped the frame partition's
         routing: every level signed off in the clone, flat timing met;
         the top's first ECO round again on run R36's databases (R39)
   R40   Every level by one uninterrupted make -j3 signoff from a clean
         checkout of commit cb346bb: every level signed off with the
         locked limits compared and recorded, own checks and flat timing
         passed (flat setup +1.4 ps); the present signed-off set
   R41   Each partition stage run again from R40's inputs, twice in one
         folder and once in another checkout: the detailed placer's
         mirroring followed the heap layout; with a fixed stage
         environment and no mirroring every stage tested repeats
   R42   Global-route estimates against R40's extraction on both
         partitions; layer capacitance fitted, and a tree-to-route trial
         of both partitions with it
   R43   Hand-off views of every level from R40's databases (make
         handoff), read back at sign-off's slack; fails on the frame
         output pins that reach 0.042 um into the notch
   R44   Clean-checkout make -j3 signoff of commit 6325adb (RTL of
         901dd1f, fitted layer capacitance, no mirroring), resumed once
         after the GDS step found no PYTHON_EXE; the lane misses hold by
         0.2 ps, the frame partition its die area goal
   R45   Frame path repair of the RTL: four faults and the latency miss,
         their testbench runs before and after, sizes, coverage, mutants
   R46   Partition outlines of the repaired RTL: the ICV queue replaced by
         one ICV register, synthesis buffers removed before sizing, and two
         lane changes for the keystream clock gates' enables
   R47   Layout of the repaired RTL in the kept build folder: both
         partitions inside their die area goals, SIGNOFF PASS at every
         level; the own checks stopped at the four-state simulation's
         conversion of the RTL
   R48   Commit without a slot for frames cut before their SecTAG, and the
         inserter's hold of a last beat for its INFO: runs before and
         after, the commit model, and a clean build of the repaired RTL
   R49   A HALT cancels its frame's running block also after the frame left
         the lane's commit queue: the run halt_row before and after, and
         the layout of the lane and the top in a copy of R48's build folder
   R50   A frame's HALT sent without a waiting message: the run
         halt_unqueued before and after, and the layout of the repaired RTL
         from an empty build folder, the lane signed off
   ===== =====================================================================
