# MSE-TX

MSE-TX is the MACsec transmit engine of one 25G switch port. It encrypts and
authenticates VXLAN-encapsulated frames with GCM-AES-XPN-256 over 256 secure
associations, inserting the SecTAG after the inner source address and
appending the ICV, and passes every other frame through. It runs at
1.171875 GHz in ASAP7 with one 32-bit beat per cycle each way, as a top level
(`mse_tx`) holding one frame partition (`mse_frame`), four copies of a
cipher lane (`mse_lane`) and four SRAM tables, in an L-shaped outline of
344 x 344 um.

![Routed top level](runs/mse_tx.png)

The top level as routed (run R35): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

Every level has been taken from synthesis to GDS and signed off by the
sign-off command with every check (SIGNOFF PASS). The present set, on the
RTL frozen at commit 1f2ce9a, is the lane of run R33, the frame partition
of run R35 and the top of run R35, each signed off with the sign-off
configuration that has stood since commit a23849e and no pending row
for its level, and recorded in `runs/signoff.csv`: lane setup +7.6 ps
and hold +2.9 ps, frame partition +7.1 ps and +3.9 ps, top +49.8 ps and
+8.4 ps. The project's own scan, reset, latency and physical checks
pass on that set. Flat timing across
the three levels does not: setup -3.2 ps at SS in `func` on
`s_axis_tlast` into the frame partition, whose port wire had lost its
repeater to the repair after the top's clock tree.

The design is not yet signed off as a whole by one `make -j3 signoff`
from a clean checkout. Run R38 (commit 4679075, the flow that reads the
SDC again on each stage's parasitics) came closest: in a fresh clone all
three levels passed sign-off (SIGNOFF PASS; lane setup +4.1 ps and hold
+3.5 ps, frame partition +10.7 and +3.6 ps, top +23.8 and +6.5 ps) and
flat timing passed at every corner and mode (worst setup +3.5 ps at SS,
worst hold +3.5 ps at FF). The clone has no locked limits beside it, so
lock and record were not applicable and nothing went into
`runs/signoff.csv`. The kernel's out-of-memory killer stopped the frame
partition's detailed routing once, with trials running beside it, and
the build was resumed from that stage at 12 threads. The own checks ran
beside the top's sign-off and the IR drop split found no top report, so
the target ended with `failed: own-checks`; run again afterwards it
passed, and the target now orders the own checks after every sign-off.
Records in `runs/r38_clean_checkout.rst`.
Run R36 (commit a7143ee) passed the lane (setup
+4.9 ps, hold +1.0 ps), failed the frame partition on one slow net
(setup -22.6 ps, 56 load pins over the slew limit) and stopped in the
top's second ECO round on a repeater name already taken; its top missed
setup by 33.0 ps on the frame inputs after the first round in the flow's
own reading. That reading counted the inputs' budget from a register that
the SDC had picked before any parasitics were loaded, 40.5 ps after the
routed mean; picked on the routed parasitics, as sign-off picks it, the
same database reads +6.8 ps of setup and -0.9 ps of hold. The flow now
reads the SDC again once a stage's parasitics are loaded, splits slow
nets in every ECO round and names repeaters afresh (trial run R37: the
frame partition's fourth round +13.0 ps, no sign-off run). Records in
`runs/r36_clean_checkout.rst`. The run before it (R33, commit 4ff98f3) failed on
the frame partition's setup (-2.7 ps) and on the top's setup (-0.6 ps on
a frame input, -1.4 ps on `scan_out[12]`) and slew (340.7 ps against 320
ps). Run R35 took R33's build folder further with the flow changes that
those misses called for and redid only what they changed: the frame
partition's third ECO round (a fanout limit for the hold repair, 20 ps of
setup in hand) and the top from synthesis (the ports of its own chains
under their end flops, the third round's hold margin at 4 ps); R33's lane
was kept. The flow of the present commit has therefore not yet run from a
clean checkout.

Earlier signed-off layouts: the lane of run R23, the frame partition of
run R29 and the top of run R32, one level at a time; flat timing passed on
them.

- The lane (run R33): setup +7.6 ps at SS, hold +2.9 ps at FF, after one
  ECO round.
- The frame partition (run R35): setup +7.1 ps at SS, hold +3.9 ps at FF,
  after three ECO rounds, the third with the hold repair's fanout limit
  and 20 ps of setup in hand.
- The top (run R35, on the partitions' final views): setup +49.8 ps at SS,
  hold +8.4 ps at FF, clock slew 39.5 ps at TT, DRC and LVS clean, after
  three ECO rounds, the last of them for hold in a session of the fast
  corner alone.
- Flat timing: setup -3.2 ps at SS in `func` on `s_axis_tlast` into the
  frame partition, hold +19.3 ps at SS and +2.9 ps at FF; `shift` passes.

The outline is the 344 x 344 um square with the notch of 137.6 x 154.8 um
at the northeast (x from 206.4 um, y from 189.2 um) kept free of cells and
wires, 118,336 um2 of die. The lane is 45.792 x 171.72 um and the frame
partition 93.312 x 171.72 um (Floorplan and Clocking Notes, section 4).

The figures below come from the sign-off runs recorded in
`runs/signoff.csv` (the lane's layout of run R33 from the flow of commit
4ff98f3, the frame partition's of run R35, whose third ECO round came
from the flow of commit 5a7fe7d, and the top's of run R35 from the flow of
commit d15aa82), on the RTL of commit 1f2ce9a, signed off with
the sign-off configuration of commit a23849e and no pending row,
and from the project's own scripts on the same layouts. Each row names
the run that made its figure (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL and routed netlists) | testbench `test=workload`, `make -C sim latency` (R35) |
| Input stall beyond inserted beats | 0 cycles | 0 (RTL and routed netlists) | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL; 31 on the routed netlists | testbench, `make -C sim latency` (R35) |
| Setup at SS, routed, lane | no negative slack | +7.6 ps | R33, sign-off |
| Hold at FF, routed, lane | no negative slack | +2.9 ps | R33, sign-off |
| Setup at SS, routed, frame partition | no negative slack | +7.1 ps | R35, sign-off |
| Hold at FF, routed, frame partition | no negative slack | +3.9 ps func and shift | R35, sign-off |
| Setup at SS, routed, top | no negative slack | +49.8 ps | R35, sign-off |
| Hold at FF, routed, top | no negative slack | +8.4 ps | R35, sign-off |
| Flat timing, routed | no negative slack | **missed**: setup -3.2 ps at SS in func (`s_axis_tlast` into the frame partition); hold +19.3 ps SS, +2.9 ps FF; shift passes | R35, R33, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.11 ns (frame), +393.5 ps (top) | R33, R35, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.32% VDD and 0.35% VSS (R33), frame 0.57% and 0.58% (R35), top 1.01% and 1.07% (R35); summed 1.583% VDD, 1.641% VSS | sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean | R33, R35 |
| Clock slew at typical | at most 60 ps | lane 41.8 ps (R33), frame 17.2 ps (R35), top 39.5 ps (R35) | sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 25.6 ps, frame 32.1 ps, top 24.5 ps on `clk` (35.7 ps on `mgmt_clk`, limit 500 ps) | R33, R35, sign-off `clocks` |
| Slew, electrical | Liberty's limits | lane, frame and top clean | R33, R35, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 2.39%, top 0%, all levels 0.60% | R33, R35, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.88%, 51.94% (68.3% and 59.9% routed) | R33, R35, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R35, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` (frozen RTL) |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 28 and 17, top 28 and 18 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258, frame 2,024 and 3 x 2,025, top 16 chains flushed on the final netlists | R33, R35, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` (frozen RTL) |

Closed: the specification, interface datasheet, protocol models, reference
model (with the GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std
802.1AE-2018, Annex C), the whole RTL at full size and its freeze, the
testbench (eleven runs, coverage and mutants over their bars at every
level), constraints for both modes at every level, the flow from
synthesis through clock trees, routing, ECO rounds, fill, parasitics, GDS
and partition views at every level, the top's clock plan, the top's power
grid joined to the SRAMs and partitions, the assembled top GDS with the
partitions merged, the sign-off of every level (runs R33 and R35;
before them R23, R29 and R32), the flat timing script, the project's
scan, reset, latency and physical target scripts, and CI with coverage.

Open:

- A `make -j3 signoff` run from a clean checkout that passes at every
  level. R33 and R36 failed; run R35, which reached the present
  signed-off set, is a resumed build; run R38 signed off every level and
  met flat timing, but was resumed once and ended on the own checks'
  order (see Status). Its layouts are not yet signed off in the
  project's checkout or recorded. Runs at a fixed thread
  count do not repeat exactly (R33's frame partition parted from run
  R29's at the tree's detailed placement), so a level's closure must hold
  in every such run, not in one.
- Before commit 4679075 every flow stage picked the port
  budgets' reference register before its parasitics were loaded, so its
  repair timed the ports against another register than sign-off does
  (run R36's top: 40.5 ps off the routed mean). The signed-off set was
  built that way. The flow now picks it on the loaded parasitics (run
  R38 signed off every level with it). In a session with both corners
  the SDC picks one register for both, which sign-off, one corner per
  session, need not pick.
- Flat timing misses setup by 3.2 ps at SS on `s_axis_tlast` into the
  frame partition (run R35): the repair after the top's tree took out the
  repeater that placement had put on its 147 um port wire. A fourth ECO
  round that put the repeater back made it worse (-22.2 ps), since the
  faster wire then took a hold buffer. The top's setup repair after the
  tree now keeps every buffer (`REPAIR_KEEP_BUFFERS`): in run R36 all 46
  port repeaters, `s_axis_tlast`'s among them, were still there after the
  first ECO round, but no run has yet taken it to GDS.
- The frame inputs are setup- and hold-critical at once: at the top's
  sign-off the worst hold paths are `s_axis_tvalid` (+8.4 ps) and
  `s_axis_tkeep[1]` (+12.1 ps), while flat setup is worst on them (-3.2
  ps on `s_axis_tlast`). The top's repair takes 65 ps of extra setup uncertainty at
  the frame partition's clock pin, an estimate of how much better the
  views read the frame inputs than flat timing does.
- The ECO rounds route every net again, which moves every path by a few
  picoseconds; a try at keeping the untouched wires failed in the
  detailed router (run R35). The frame partition's rounds keep 20 ps of
  setup in hand against it.
- A frame right behind a short length-mismatched frame leaves up to four
  cycles late (Interface Datasheet, section 3.3).

## Using it

The tools the project needs are the machine's EDA installation: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
KLayout, OpenSTA, Verilator 5, Icarus Verilog, Python 3 with pytest and
numpy, rumur for the protocol models, and the `signoff` command, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, testbench, coverage and mutants at every level, the lane through global placement, early sign-off at every level, floorplan check |
| `make layout` | Every level from synthesis to GDS, the partitions first with their views |
| `make -j3 signoff` | `make layout`, then the sign-off command on every level (recorded in `runs/signoff.csv`) and the project's own checks; with `-j3` the two partitions and the top's synthesis run side by side, and each level is signed off once its layout is done; each level's flow and sign-off take their own thread count (`THREADS_mse_lane=5`, `THREADS_mse_frame=10`, `THREADS_mse_tx=14`, for a machine of 15 cores) |
| `make own-checks` | Scan flush, four-state reset, routed-netlist workload, physical targets and flat timing |
| `make pictures` | The layout pictures in `runs/` |
| `make model` | The Murphi models of the register handshake and the commit pipeline (outside CI) |

The flow redoes a stage when the content of one of its committed inputs
changes, not its date: `build/stamps` holds a checksum for each input
(`flow/stamp.sh`), so a checkout laid anew beside a kept build folder
rebuilds nothing, and `make -n` names what would be redone. The kit's
files and the partitions' views are taken by date, and so are the inputs
of the simulations and physical checks, which take minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `frame/`, `top/`, and the wrappers in `common/` |
| `tb/` | The top-level testbench and its reference packages |
| `model/` | The Python reference model and the case generator |
| `models/` | Murphi models |
| `tests/` | Model tests; `tests/cases/` holds the generated frame cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's OpenROAD stages |
| `scripts/` | Floorplan check, layout pictures, physical target scripts, bus wiring and flat timing |
| `sim/` | Scan flush, four-state reset simulation and the workload on the layout netlists |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Specification, interface datasheet, floorplan notes, test plan, design review, models |
| `runs/` | Table of runs, run records and layout pictures |
