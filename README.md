# MSE-TX

MSE-TX is the MACsec transmit engine of one 25G switch port. It encrypts and
authenticates VXLAN-encapsulated frames with GCM-AES-XPN-256 over 256 secure
associations, inserting the SecTAG after the inner source address and
appending the ICV, and passes every other frame through. It runs at
1.171875 GHz in ASAP7 with one 32-bit beat per cycle each way, as a top level
(`mse_tx`) holding one frame partition (`mse_frame`), four copies of a
cipher lane (`mse_lane`) and four SRAM tables, in an L-shaped outline of
344 x 344 um.

![Placed top level](runs/mse_tx.png)

The top level as placed: the partition row along the south leg (lanes 0 and
1, the frame partition, lanes 2 and 3), the four table SRAMs along the north
edge of the west leg, and the notch for the MAC and PCS at the northeast.
Flops are red, logic green, buffers orange, partitions and SRAMs blue.

## Status

The design is not signed off. The partitions have been taken from synthesis
to GDS and through the sign-off command with every check, and their misses
stand in `signoff/pending` with their figures. The top's first layout run
stopped twice in detailed routing at a pin access error on one lane's
clock pin, and the third, with the pins centred on the top's tracks, was
still routing when this landed (run R13), so the top has no routed figure,
GDS or sign-off run yet. The
RTL is not frozen, because the routed frame partition still calls for
changes (see Open).

The partitions' figures below come from the sign-off runs made at commit
123880b (`runs/signoff.csv`). The commits since change the top's flow
settings, documents, and stage scripts only in ways that leave the
partitions' stages as they ran. The lane's and the frame partition's layouts were
built from the RTL before each level's last checks-only change, a flag that
keeps RTL assertions quiet until the first reset and that synthesis
removes. Each row names the run that made its figure (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL, and the routed partitions' netlists) | testbench `test=workload`, `make -C sim latency` |
| Input stall beyond inserted beats | 0 cycles | 0 | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL, and on the routed partitions' netlists with the placed top's netlist; not yet on a routed top | testbench, `make -C sim latency` |
| Setup at SS, routed, lane | no negative slack | -12.1 ps on 10 AES round endpoints | R11, sign-off |
| Hold at FF, routed, lane | no negative slack | -1.2 ps on 2 scan links | R11, sign-off |
| Setup at SS, routed, frame partition | no negative slack | -71.7 ps, 1,565 endpoints | R12, sign-off |
| Hold at FF, routed, frame partition | no negative slack | -3.5 ps, 6 endpoints | R12, sign-off |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.14 ns (frame); hold as in func | R11, R12 |
| Static IR drop per rail | 1% per partition, 3% in all | lane 0.38%, frame 0.61%; top not run | R11, R12 |
| DRC, LVS, routing | clean | clean on both partitions (DRC 0, LVS 7 of 7, router 0) | R11, R12 |
| Clock slew at typical | at most 60 ps | lane 43.8 ps, frame 56.3 ps | R11, R12 |
| Slew, electrical | Liberty's limits | lane clean; frame 94 pins up to 513 ps over 320 ps | R12 |
| SLVT share | at most 28% | lane 0%, frame 2.1% (routed), top 0% (global route), 0.5% in all | `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.9%, 52.0% (68.0% and 58.6% routed) | `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.2 to 11.1 um (placed top) | `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 29 and 17, top 29 and 19 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258 and frame 4 x 1,951 flushed on the final netlists | `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` |

Closed: the specification, interface datasheet, protocol models, reference
model, the whole RTL at full size, the testbench (eleven runs, coverage and
mutants over their bars at every level), constraints for both modes at
every level, the flow through clock trees, routing, fill, parasitics, GDS
and partition views, the project's scan, reset, latency, physical target and
flat timing scripts, and CI with coverage.

Open:

- The top has no routed database yet. Its first two layout runs stopped in
  detailed routing with DRT-0073 (no access point for `u_lane1/clk`), a
  24 nm pin off the top's M5 tracks. The floorplan now centres every
  partition's vertical-layer pins on the top's tracks, and the third run
  passed pin access and was still in detailed routing when this landed
  (global route after repair: setup -107.5 ps, hold -128.5 ps, no
  overflow). In the first run, its tree left the top's
  registers between 357 and 874 ps of latency against the partitions'
  insertion delay, hold at the SRAMs' write data missed by up to 353 ps,
  setup by 352 ps, and global routing left 681 overflows beside the second
  SRAM (run R13).
- The frame partition misses setup by 72 ps: each broadcast input feeds both
  station banks through one port buffer that repair does not split (slew up
  to 513 ps), the frame input's ready decision misses by 41 ps, and the
  lookup's record and attribute loads by up to 51 ps (run R12).
- The frame partition's final netlist is not proved equal to its RTL by the
  sign-off `rtl` check, although every bench run passes on both of its
  netlists; the cause is not found (`signoff/pending`).
- The lane misses setup by 12 ps and hold by 1.2 ps. The ECO stage that
  would repair them has not yet given a clean database (run R11).
- Flat timing, the routed-netlist latency, the summed IR drop, the bus
  plan's post-route slacks and the RTL freeze wait for the routed top.
- The reference model is checked against published AES and GCM vectors, but
  no published GCM-AES-XPN (MACsec) vector is typed in.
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
