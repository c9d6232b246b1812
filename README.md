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

The top level as routed (run R26): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

The design is not signed off. Every level has been taken from synthesis to
GDS and through the sign-off command with every check: the lane on its
layout of run R23, the frame partition and the top on those of run R26.
Every miss stands in `signoff/pending` with its figure. The RTL is not
frozen, because the frame partition still calls for a change (see Open).

- The lane (layout of run R23) is signed off (SIGNOFF PASS): setup
  +2.1 ps at SS, hold +2.3 ps at FF. It was signed off again on the R26
  RTL, since its bench reads the frame partition's RTL through the top's
  testbench.
- The frame partition (run R26) keeps its message order's head entry in a
  register of its own with one-hot slot copies, takes its input ready
  and stall decisions from a kept instance of their own, and gives each
  SRAM clock pin a buffer of its own. Its sign-off run ends SIGNOFF OPEN
  with 26 checks passed and only `slack` open: setup misses by 6.9 ps at
  SS on 12 endpoints, the output stage's frame queue read into its skid
  and output data registers. The register paths of run R24 meet setup,
  the clock slew check passes, and the `rtl` check passes with every
  register paired (its tool row of run R24 is gone). Hold is met in both
  modes (+3.6 ps at FF).
- The top (run R26) routes clean on the frame partition's new views. Its
  sign-off run ends SIGNOFF OPEN with 28 checks passed and only `levels`
  open: setup +9.5 ps at SS, hold +14.0 ps at FF, port register skew
  25.6 ps against 42.7 ps, DRC and LVS clean; its `levels` check waits
  for the frame partition.
- Flat timing across the three routed netlists misses setup by 36.7 ps
  at SS on the frame input's valid bit into the frame partition's ICV
  insertion flag, which the frame partition's sign-off passes. The frame
  input's ready decision, the miss of run R24, now meets setup. Every
  other bus, hold at both corners and both shift sessions pass.

The figures below come from the sign-off runs recorded in
`runs/signoff.csv`: the lane's layout of run R23 and the frame partition
and the top of run R26, on the RTL, constraints, flow and sign-off
configuration of commit 4c22bb0 with the pending list committed beside
these records. The lane was laid out before the flow changes of runs R23
to R26, which act only at the top and, for the SRAM clock buffers, only
where a partition holds SRAMs. Each row names the run that made its
figure (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL and routed netlists) | testbench `test=workload`, `make -C sim latency` (R26) |
| Input stall beyond inserted beats | 0 cycles | 0 (RTL and routed netlists) | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL; 31 on the routed netlists | testbench, `make -C sim latency` (R26) |
| Setup at SS, routed, lane | no negative slack | +2.1 ps | R23 layout, sign-off (again on the R26 RTL) |
| Hold at FF, routed, lane | no negative slack | +2.3 ps | R23 layout, sign-off (again on the R26 RTL) |
| Setup at SS, routed, frame partition | no negative slack | -6.9 ps, 12 endpoints | R26, sign-off |
| Hold at FF, routed, frame partition | no negative slack | +3.6 ps in both modes | R26, sign-off |
| Setup at SS, routed, top | no negative slack | +9.5 ps | R26, sign-off |
| Hold at FF, routed, top | no negative slack | +14.0 ps | R26, sign-off |
| Flat timing, routed | no negative slack | setup -36.7 ps at SS in func (frame input); hold +18.0 ps SS, +2.3 ps FF; shift passes | R26, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.10 ns (frame), +433.9 ps (top) | R23, R26, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.39% (R23), frame 0.59% (R26), top 1.10% (R26); summed 1.634% VDD, 1.641% VSS | sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean | R23, R26 |
| Clock slew at typical | at most 60 ps | lane 44.3 ps (R23), frame and top within the limit (R26) | sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 26.8 ps, frame 32.0 ps, top 25.6 ps | R23, R26, sign-off `clocks` |
| Slew, electrical | Liberty's limits | clean at every level | R23, R26, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 2.58%, top 0%, all levels 0.65% | R23, R26, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.88%, 51.76% (68.3% and 59.9% routed) | R23, R26, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R26, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 28 and 17, top 28 and 18 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258, frame 2 x 2,023 and 2 x 2,024, top 16 chains flushed on the final netlists | R26, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` (R26 RTL) |

Closed: the specification, interface datasheet, protocol models, reference
model (with the GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std
802.1AE-2018, Annex C), the whole RTL at full size, the testbench (eleven
runs, coverage and mutants over their bars at every level), constraints
for both modes at every level, the flow from synthesis through clock
trees, routing, ECO rounds, fill, parasitics, GDS and partition views at
every level, the top's clock plan, the top's power grid joined to the
SRAMs and partitions, the assembled top GDS with the partitions merged,
the lane's sign-off (run R23), the frame partition's clock slew and `rtl`
check (run R26), the top's port register skew, the project's scan, reset,
latency, physical target and flat timing scripts, and CI with coverage.

Open:

- The frame partition (run R26) misses setup by 6.9 ps on 12 endpoints:
  the output stage's frame queue read pointer (`u_egress/frame_read`)
  through the queue entry's read and a select net of 41 loads into the
  skid and output data registers. Two ECO rounds took it from -93.9 ps
  routed to -6.9 ps. A third round, tried by hand, stopped in the useful
  skew step, which names its buffers by round and index only and found
  the second round's names taken. The next step is an RTL one, as for
  the message order's head in this run.
- The top's `levels` check waits for the frame partition's sign-off.
- Flat timing misses setup by 36.7 ps on the frame input's valid bit into
  the frame partition's ICV insertion flag. Flat, the frame input's
  budget counts from a lane register whose late clock arrival is 72 ps
  after the capture register's early one, while inside the partition the
  two share most of one tree, so the 5% derates cost less there. The
  frame partition's budget for these inputs has to count that in, or the
  lanes' clock pins have to come earlier.
- RTL freeze waits for the frame partition.
- `make signoff` has not been run end to end from a clean checkout. In
  run R26 the frame partition was built in a second checkout of the same
  commit and its build folder copied here, the top was built again by its
  flow targets on its views, and each level was signed off on its own.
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
