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

The top level as routed (run R32): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

Every level has been taken from synthesis to GDS and signed off by the
sign-off command with every check (SIGNOFF PASS), one level at a time:
the lane on its layout of run R23, the frame partition on that of run R29
and the top on that of run R32. Flat timing across the three routed
levels and every other project check pass on the same layouts. The RTL is
frozen at commit 1f2ce9a, the last commit that changed a file under
`rtl/`; every sign-off run here was made on that RTL.

The single `make -j3 signoff` run from a clean checkout, which signs the
design off as a whole, has been made once (run R33, commit 4ff98f3) and
did not sign it off, so the design is not yet signed off as a whole. Its
lane passed (setup +7.6 ps, hold +2.9 ps). Its frame partition took
another course than run R29's from the clock tree's detailed placement on
and failed on slack alone: setup -2.7 ps at SS on two output registers
after the third ECO round, and hold -9.7 ps at FF in `shift` from
`m_axis_tready`, which the shift constraints left without the functional
mode's 15 ps minimum input delay. The shift constraints now keep those
15 ps, and with them R33's frame layout holds +2.8 ps at FF in `shift`.
The setup miss stands in `signoff/pending`. A fourth ECO round on R33's
frame partition (run R34) made it worse (-20.3 ps), because its hold
repair buffered `m_axis_tready` ahead of its fanout into the output
registers, so the flow keeps three rounds and the output stage is the
next work. R33's top reached GDS, but its sign-off and the project's own
checks on R33 had not finished when these records were written. Its
flow's final report, which times the SDC alone, reads setup -17.6 ps at
SS on `s_axis_tkeep[1]` into the frame partition (through two hold
buffers that the third ECO round put on the input's wire), hold +8.8 ps, and one slew miss (340.7 ps
against 320 ps at the repeater east of the frame partition), so the top's
ECO rounds do not hold either. These misses stand in `signoff/pending`.

- The lane (run R23): setup +2.1 ps at SS, hold +2.3 ps at FF.
- The frame partition (run R29): setup +5.2 ps at SS, hold +3.0 ps at FF,
  after three ECO rounds.
- The top (run R32, on the partitions' final views): setup +43.4 ps at SS,
  hold +7.6 ps at FF, clock slew 38.7 ps at TT, DRC and LVS clean, after
  three ECO rounds, the last of them for hold in a session of the fast
  corner alone.
- Flat timing: setup +2.1 ps at SS inside the lanes, the frame inputs into
  the frame partition +5.6 ps (a 9.9 ps miss in run R31), hold +18.0 ps
  at SS and +2.3 ps at FF.

The outline is the 344 x 344 um square with the notch of 137.6 x 154.8 um
at the northeast (x from 206.4 um, y from 189.2 um) kept free of cells and
wires, 118,336 um2 of die. The lane is 45.792 x 171.72 um and the frame
partition 93.312 x 171.72 um (Floorplan and Clocking Notes, section 4).

The figures below come from the sign-off runs recorded in
`runs/signoff.csv` (the lane's layout of run R23, the frame partition's
of run R29 and the top's of run R32), on the RTL of commit 1f2ce9a and the
constraints, flow and sign-off configuration of commit e18963c (the
top's run read a pending list that held only the project's own flat
timing row, removed once flat timing passed), and from the project's own
scripts on the same layouts. Each row
names the run that made its figure (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 (RTL and routed netlists) | testbench `test=workload`, `make -C sim latency` (R32) |
| Input stall beyond inserted beats | 0 cycles | 0 (RTL and routed netlists) | testbench `test=workload` |
| Worst beat latency | at most 32 cycles | 31 on the RTL; 31 on the routed netlists | testbench, `make -C sim latency` (R32) |
| Setup at SS, routed, lane | no negative slack | +2.1 ps | R23 layout, sign-off (again on the present RTL) |
| Hold at FF, routed, lane | no negative slack | +2.3 ps | R23 layout, sign-off (again on the present RTL) |
| Setup at SS, routed, frame partition | no negative slack | +5.2 ps | R29, sign-off |
| Hold at FF, routed, frame partition | no negative slack | +3.5 ps func, +3.0 ps shift | R29, sign-off |
| Setup at SS, routed, top | no negative slack | +43.4 ps | R32, sign-off |
| Hold at FF, routed, top | no negative slack | +7.6 ps | R32, sign-off |
| Flat timing, routed | no negative slack | setup +2.1 ps at SS in func (frame inputs +5.6 ps); hold +18.0 ps SS, +2.3 ps FF; shift passes | R32, R29, R23, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.19 ns (lane), +2.09 ns (frame), +321.5 ps (top) | R23, R29, R32, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.39% (R23), frame 0.58% (R29), top 1.12% VDD and 1.19% VSS (R32); summed 1.696% VDD, 1.761% VSS | sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean | R23, R29, R32 |
| Clock slew at typical | at most 60 ps | lane 44.3 ps (R23), frame 17.5 ps (R29), top 38.7 ps (R32) | sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 26.8 ps, frame 28.5 ps, top 14.6 ps on `clk` (29.7 ps on `mgmt_clk`, limit 500 ps) | R23, R29, R32, sign-off `clocks` |
| Slew, electrical | Liberty's limits | lane, frame and top clean (top worst 282.6 ps against 320 ps) | R23, R29, R32, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 2.21%, top 0%, all levels 0.55% | R23, R29, R32, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.88%, 51.94% (68.3% and 59.8% routed) | R23, R29, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R32, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 96.5% and 99.2%, frame 100% and 99.8%, top 98.9% and 99.6% | sign-off `coverage` (frozen RTL) |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 15, frame 28 and 17, top 28 and 18 | sign-off `mutants` |
| Scan chains | every flop but synchronizer first stages | lane 2 x 2,258, frame 2,024 and 3 x 2,025, top 16 chains flushed on the final netlists | R23, R29, R32, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | `make -C sim xprop` (frozen RTL) |

Closed: the specification, interface datasheet, protocol models, reference
model (with the GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std
802.1AE-2018, Annex C), the whole RTL at full size and its freeze, the
testbench (eleven runs, coverage and mutants over their bars at every
level), constraints for both modes at every level, the flow from
synthesis through clock trees, routing, ECO rounds, fill, parasitics, GDS
and partition views at every level, the top's clock plan, the top's power
grid joined to the SRAMs and partitions, the assembled top GDS with the
partitions merged, the sign-off of every level (runs R23, R29 and R32),
flat timing, the project's scan, reset, latency and physical target
scripts, and CI with coverage.

Open:

- A `make -j3 signoff` run from a clean checkout that passes at every
  level. Run R33 is the first such run (see Status). Runs at a fixed
  thread count do not repeat exactly (R33's frame partition parted from
  run R29's at the tree's detailed placement), so a level's closure must
  hold in every such run, not in one.
- The frame partition's output stage: the ready input's paths into
  `m_axis_tdata` are setup- and hold-critical at once, and ECO rounds move
  them either way (R29 +5.2 ps, R33 -2.7 ps, a fourth round -20.3 ps in
  run R34). The cure must come before routing (`signoff/pending`).
- The top's third ECO round repairs hold in a session of the fast corner
  alone, blind to setup: in run R33 it ended with setup -17.6 ps on a
  frame input in the flow's final report, and the slew repair of run R32
  did not hold either (`signoff/pending`).
- The top's repair takes 65 ps of extra setup uncertainty at the frame
  partition's clock pin, an estimate of how much better the views read
  the frame inputs than flat timing does (about 51 ps in run R31). Flat
  timing is the check on it, and 5.6 ps remain there.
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
