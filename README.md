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

The top level as routed (run R24): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

The design is not signed off. Every level has been taken from synthesis to
GDS and through the sign-off command with every check: the lane on its
layout of run R23, the frame partition and the top on those of run R24.
Every miss stands in `signoff/pending` with its figure. The RTL is not
frozen, because the frame partition still calls for changes (see Open).

- The lane (layout of run R23) is signed off (SIGNOFF PASS): setup
  +2.1 ps at SS, hold +2.3 ps at FF. It was signed off again in run R24,
  since its bench reads the frame partition's RTL through the top's
  testbench.
- The frame partition (run R24) selects the record attribute and the
  output stage's ciphertext blocks with one-hot registers, and its
  register arrays are packed, so that every register keeps its RTL name.
  Its sign-off run ends SIGNOFF OPEN: setup misses by 14.6 ps on 14
  endpoints (the input queue's head entry into the message order's count,
  and the order's read pointer into the message registers), four clock
  pins of one leaf net have 72.1 ps of clock slew at TT against 60 ps, and
  the `rtl` check's random runs report `ctx_pn` different in their first
  cycle, which is listed as a tool row (the check merges two register
  copies that the netlist keeps apart; its proof matches every register).
  Hold is met in both modes, and the slew misses of run R22 are gone.
- The top (run R24) routes clean with BUFx6f port buffers and its two late
  port registers moved to a nearer leaf of the tree. Its sign-off run
  ends SIGNOFF OPEN with 28 checks passed and only `levels` open: setup
  +11.4 ps at SS, hold +12.7 ps at FF, port register skew 40.2 ps against
  42.7 ps, clock slew 50.5 ps at TT, DRC and LVS clean; its `levels`
  check waits for the frame partition.
- Flat timing across the three routed netlists misses setup by 39.2 ps at
  SS on the frame input into the frame partition's ready decision, which
  the top's sign-off passes: flat, the top's port budgets count from the
  mean clock arrival of all levels' registers, 40 ps after that of the
  top's own registers. Every other bus, hold at both corners and both
  shift sessions pass.

The figures below come from the sign-off runs recorded in
`runs/signoff.csv`: the lane's layout of run R23 and the frame partition
and the top of run R24, all signed off in run R24, on the RTL,
constraints, flow and sign-off configuration of commit 6210906 with the
pending list committed beside these records. The frame partition and the
top were laid out with that flow; its changes made during run R24 (port
buffers, port register moves, the trunk-flop step) act only at the top.
The lane was laid out before the flow changes of runs R23 and R24, which
act only at the top. Each row names the run that made its figure
(records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL and routed netlists) | testbench `test=workload`, `make -C sim latency` (R24) |
| Input stall beyond inserted beats | 0 cycles | 0 (RTL and routed netlists) | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL; 31 on the routed netlists | testbench, `make -C sim latency` (R24) |
| Setup at SS, routed, lane | no negative slack | +2.1 ps | R23 layout, sign-off (again in R24) |
| Hold at FF, routed, lane | no negative slack | +2.3 ps | R23 layout, sign-off (again in R24) |
| Setup at SS, routed, frame partition | no negative slack | -14.6 ps, 14 endpoints | R24, sign-off |
| Hold at FF, routed, frame partition | no negative slack | +3.1 ps in both modes | R24, sign-off |
| Setup at SS, routed, top | no negative slack | +11.4 ps | R24, sign-off |
| Hold at FF, routed, top | no negative slack | +12.7 ps | R24, sign-off |
| Flat timing, routed | no negative slack | setup -39.2 ps at SS in func (frame input); hold +15.7 ps SS, +2.3 ps FF; shift passes | R24, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.09 ns (frame), +424.3 ps (top) | R23, R24, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.39% (R23), frame 0.53% (R24), top 1.09% (R24); summed 1.567% VDD, 1.565% VSS | sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean | R23, R24 |
| Clock slew at typical | at most 60 ps | lane 44.3 ps (R23), frame 72.1 ps on 4 pins (R24), top 50.5 ps (R24) | sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 26.8 ps, frame 27.0 ps, top 40.2 ps | R23, R24, sign-off `clocks` |
| Slew, electrical | Liberty's limits | clean at every level | R23, R24, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 3.67%, top 0%, all levels 0.95% | R23, R24, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.88%, 51.99% (68.3% and 60.0% routed) | R23, R24, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R24, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 28 and 17, top 29 and 18 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258, frame 3 x 2,015 and 1 x 2,016, top 16 chains flushed on the final netlists | R24, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` (R24 RTL) |

Closed: the specification, interface datasheet, protocol models, reference
model (with the GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std
802.1AE-2018, Annex C), the whole RTL at full size, the testbench (eleven
runs, coverage and mutants over their bars at every level), constraints
for both modes at every level, the flow from synthesis through clock
trees, routing, ECO rounds, fill, parasitics, GDS and partition views at
every level, the top's clock plan, the top's power grid joined to the
SRAMs and partitions, the assembled top GDS with the partitions merged,
the lane's sign-off (run R23), the top's port register skew (run R24),
the project's scan, reset, latency, physical target and flat timing
scripts, and CI with coverage.

Open:

- The frame partition (run R24) misses setup by 14.6 ps on 14 endpoints:
  the input queue's head entry into the message order's count, and the
  order's read pointer through the 16-entry order and the 8:1 slot
  multiplexer into both chain edges' message registers. Its second ECO
  round's useful skew and sizing found nothing more on them; the next
  step is an RTL one, as the one-hot selects of run R24 were for the
  attribute and output paths.
- Four clock pins of the frame partition's output frame queue
  (`u_egress/frame_entry[73]` and three more) have 72.1 ps of clock slew
  at TT against 60 ps. Their leaf net also drives both clock pins of the
  beat delay SRAM 20 um away: the partitions' flow joins each SRAM clock
  pin to the nearest leaf after the tree, where the top gives each SRAM a
  buffer of its own.
- The frame partition's `rtl` check: the proof matches every register of
  the final netlist with the RTL's and proves every output, SRAM input and
  all but 28 next states equal, but its random runs report `ctx_pn`
  different in their first cycle. The check's own reading of the RTL
  merges the `ctx_pn` output register with `look_pn`, which the netlist
  keeps as two copies on purpose, and the two copies start each random
  run from different states. This stands as a tool row in
  `signoff/pending`; the bench's gate-level runs on the final netlist
  stand in, and pass.
- The top's `levels` check waits for the frame partition's sign-off.
- Flat timing misses setup by 39.2 ps on the frame input into the frame
  partition's ready decision, which the top's sign-off passes. The
  partitions' registers are clocked 34 to 54 ps after the top's own, so
  flat the top's port budgets count from a clock 40 ps later than at the
  top's level. Balancing the partitions' clock pins again on the routed
  parasitics, against each partition's mean register arrival, is the
  next step.
- RTL freeze waits for the frame partition.
- `make signoff` has not been run end to end from a clean checkout. In
  run R24 the frame partition and the top were built again by their flow
  targets, the lane's views were written again from its run R23 layout,
  and each level was signed off on its own.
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
