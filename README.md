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

The top level as routed (run R31): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

Every level has been taken from synthesis to GDS and through the sign-off
command with every check: the lane on its layout of run R23, the frame
partition on that of run R29 and the top on that of run R31. Every miss
stands in `signoff/pending` with its figure.

- The lane (layout of run R23) is signed off (SIGNOFF PASS): setup
  +2.1 ps at SS, hold +2.3 ps at FF. It was signed off again on the
  present RTL, since its bench reads the frame partition's RTL through the
  top's testbench.
- The frame partition (run R29) is signed off (SIGNOFF PASS): setup
  +5.2 ps at SS, hold +3.0 ps at FF, after three ECO rounds. Its output
  stage keeps the frame queue's head decision and the prefetch's head beat
  in registers of their own, so that departure starts from registers.
- The top (run R31) routes clean on the partitions' final views. Its
  sign-off run ends SIGNOFF FAIL with 27 checks passed, `levels` among
  them (both partitions signed off), and two failed: `electrical` (one
  repeater input in the channel east of the frame partition at 340.5 ps
  of slew against 320 ps) and `clocks` (two management-clock register
  pins at 72.1 and 63.0 ps of clock slew at TT against 60 ps). Setup is
  +19.6 ps at SS, hold +3.3 ps at FF, port register skew 39.5 ps against
  42.7 ps, DRC and LVS clean. Both misses now stand in `signoff/pending`,
  with which a run of those two checks reads OPEN.
- Flat timing across the three routed netlists misses setup by 9.9 ps at
  SS on 8 endpoints, the frame inputs into the frame partition's input
  registers (36.7 ps in run R26), which the frame partition's sign-off
  passes. Every other bus, hold at both corners and both shift sessions
  pass.

The figures below come from the sign-off runs recorded in
`runs/signoff.csv` (the lane's layout of run R23, the frame partition's
of run R29 and the top's of run R31) on the RTL, constraints, flow and
sign-off configuration of commit 57a0b3b (its pending list is the one the top's run read), and from the project's own
scripts on the same layouts. Each row names the run that made its figure
(records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL and routed netlists) | testbench `test=workload`, `make -C sim latency` (R31) |
| Input stall beyond inserted beats | 0 cycles | 0 (RTL and routed netlists) | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL; 31 on the routed netlists | testbench, `make -C sim latency` (R31) |
| Setup at SS, routed, lane | no negative slack | +2.1 ps | R23 layout, sign-off (again on the present RTL) |
| Hold at FF, routed, lane | no negative slack | +2.3 ps | R23 layout, sign-off (again on the present RTL) |
| Setup at SS, routed, frame partition | no negative slack | +5.2 ps | R29, sign-off |
| Hold at FF, routed, frame partition | no negative slack | +3.5 ps func, +3.0 ps shift | R29, sign-off |
| Setup at SS, routed, top | no negative slack | +19.6 ps | R31, sign-off |
| Hold at FF, routed, top | no negative slack | +3.3 ps | R31, sign-off |
| Flat timing, routed | no negative slack | setup -9.9 ps at SS in func (frame inputs, 8 endpoints); hold +18.0 ps SS, +2.3 ps FF; shift passes | R31, R29, R23, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.09 ns (frame), +287.9 ps (top) | R23, R29, R31, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.39% (R23), frame 0.58% (R29), top 1.11% (R31); summed 1.622% VDD, 1.683% VSS | sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean | R23, R29, R31 |
| Clock slew at typical | at most 60 ps | lane 44.3 ps (R23), frame within the limit (R29); top 72.1 ps at 2 of 1,807 pins (R31, fails) | sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 26.8 ps, frame 28.5 ps, top 39.5 ps | R23, R29, R31, sign-off `clocks` |
| Slew, electrical | Liberty's limits | lane and frame clean; top 340.5 ps against 320 ps at one pin (R31, fails) | R23, R29, R31, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 2.21%, top 0%, all levels 0.55% | R23, R29, R31, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.88%, 51.94% (68.3% and 59.8% routed) | R23, R29, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R31, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` (present RTL) |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 28 and 17, top 28 and 18 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258, frame 2,024 and 3 x 2,025, top 16 chains flushed on the final netlists | R23, R29, R31, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` (present RTL) |

Closed: the specification, interface datasheet, protocol models, reference
model (with the GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std
802.1AE-2018, Annex C), the whole RTL at full size, the testbench (eleven
runs, coverage and mutants over their bars at every level), constraints
for both modes at every level, the flow from synthesis through clock
trees, routing, ECO rounds, fill, parasitics, GDS and partition views at
every level, the top's clock plan, the top's power grid joined to the
SRAMs and partitions, the assembled top GDS with the partitions merged,
the lane's sign-off (run R23), the frame partition's sign-off (run R29),
the top's port register skew, the project's scan, reset, latency,
physical target and flat timing scripts, and CI with coverage.

Open:

- The top (run R31) fails two sign-off checks: slew 340.5 ps against
  320 ps at one repeater input (`wire5185`, a BUFx10 in the channel east
  of the frame partition, driven by a BUFx2 in the band 147 um away) and
  clock slew at TT of 72.1 and 63.0 ps against 60 ps at two flops of the
  register port's management clock (`u_reg_mgmt.reg_rdata[4]`,
  `held_data[5]`). The ECO round's slew repair sizes before its routing,
  and its channel repeaters take only loads below the partition row; the
  next step is a second ECO round for the top that repairs slew on the
  routed result and gives those two flops a clock buffer of their own.
- Flat timing misses setup by 9.9 ps at SS on 8 endpoints, the frame
  inputs into the frame partition's input registers (36.7 ps in run R26).
  The top's port repeaters and the trim of the partitions' clock delay
  lines took most of the miss, but a timing repair after placement
  removed the repeater on `s_axis_tvalid` in run R31. The partitions' views give their inputs
  scalar setup arcs that count the capture clock near its late arrival,
  about 20 ps better than the partition's own timing, so the top's
  sign-off does not see this miss; flat timing does. Next steps: keep the
  repeaters out of the repair's buffer removal, and give the frame
  partition's input budget the flat derate cost.
- RTL freeze is not declared: it waits for the top's sign-off.
- `make signoff` has not been run end to end from a clean checkout. In
  run R29 the frame partition was built in a second checkout with the
  same RTL, constraints and partition flow (its top-only flow additions
  came later and do not act on partitions) and its build folder copied
  here; in run R31 the top was built here by its flow targets on the
  partitions' views, and each level was signed off on its own.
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
| `make signoff` | `make layout`, then the sign-off command on every level (recorded in `runs/signoff.csv`) and the project's own checks |
| `make own-checks` | Scan flush, four-state reset, routed-netlist workload, physical targets and flat timing |
| `make pictures` | The layout pictures in `runs/` |
| `make model` | The Murphi models of the register handshake and the commit pipeline (outside CI) |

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
