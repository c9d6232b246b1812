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

The top level as routed (run R49): the partition row along the south leg
(lanes 0 and 1, the frame partition, lanes 2 and 3), the four table SRAMs
along the north edge of the west leg, the top's logic in the band between
them, and the notch for the MAC and PCS at the northeast. Flops are red,
logic green, buffers orange, partitions and SRAMs blue.

## Status

The RTL is frozen at commit 695dda5. It sends a frame's HALT in the cycle
after the frame's early end is found, whether or not one of its queued
messages waits for keystream, so a short length mismatch no longer puts
the frames behind it one cycle behind D + j (`runs/r50_halt_unqueued.rst`).
On it every run of the bench check passes at every level, the twelve frame
path runs with `halt_unqueued` included, with a worst beat latency of 31
cycles, throughput 1000 permille and no input stall beyond the inserted
beats, and coverage and mutants are over their bars (Test Plan, section 5).

**The layout of commit 695dda5 is not finished, and no level of it is
signed off except the lane, whose RTL is unchanged.** Run R50 builds it
with `make` from an empty build folder. The lane was built to GDS and
signed off (SIGNOFF PASS, setup +1.1 ps at SS, hold +5.0 ps at FF), every
flow reading and sign-off figure equal to run R49's. The frame partition
had finished the first of its three ECO rounds (+0.9 ps of setup, +6.8 ps
of hold) and was in its second, and the top had not started, when these
figures were taken. Each ECO round routes every net again, which took
about 1.5 to 2 hours a round beside the other runs.

The last finished and signed-off set is run R49 (`runs/r49_halt_cancel.rst`)
of the RTL of commit a74c806, **which does not contain the HALT change of
commit 695dda5**: every level built to GDS, signed off with every check of
the sign-off command (SIGNOFF PASS at the lane, the frame partition and the
top, the specification's locked limits compared), its figures recorded in
`runs/signoff.csv`, and every own check passed, flat timing included. Its
frame partition kept run R48's layout, whose inputs were the same by their
content stamps. Run R40 was the last set built in one uninterrupted
`make -j3 signoff` from an empty build folder
(`runs/r40_clean_checkout.rst`).

The present RTL adds, to the RTL of run R40, the frame path repair (runs
R45 and R46: decision at classification, one ICV register that releases
a context slot once the slot's ICV has moved into it, HALT for frames
that end early, the inserter's wait moved to the insertion point), two
lane timing changes (run R46), the commit without a slot (run R48: a
VXLAN frame that ends within two beats of its classifying beat, ahead of
its SecTAG, takes no context slot, and a frame's last beat waits until
its INFO is sent), the lane's HALT cancel by the running block's own
number (run R49), which stops a halted frame's block also when it was
started as the frame's last, and the HALT sent without a waiting message
(run R50). `signoff/pending` is empty. No script or patch of an earlier
ECO or metal change stands outside the flow: every ECO round is a stage of
the flow (`flow/scripts/eco.tcl`), run by `make`.

The figures of run R49 (RTL of commit a74c806):

- The lane (run R49): setup +1.1 ps at SS, hold +5.0 ps at FF, after one
  ECO round.
- The frame partition (run R48's layout, signed off in R49): setup
  +11.7 ps at SS, hold +7.5 ps at FF, after three ECO rounds.
- The top (run R49, on the partitions' final views): setup +18.3 ps at
  SS, hold +7.1 ps at FF, after three ECO rounds, the last of them for
  hold in a session of the fast corner alone.
- Flat timing (run R49): setup +7.4 ps at SS and +166.1 ps at FF in
  `func`, hold +22.8 ps at SS and +5.4 ps at FF; `shift` passes with
  +388.4 ps of setup at SS.

The outline is the 344 x 344 um square with the notch of 137.6 x 154.8 um
at the northeast (x from 206.4 um, y from 189.2 um) kept free of cells and
wires, 118,336 um2 of die. The lane is 43.632 x 171.72 um and the frame
partition 89.856 x 171.72 um (Floorplan and Clocking Notes, section 4).

The layout figures below come from the sign-off runs of run R49, recorded
in `runs/signoff.csv`, on the RTL of commit a74c806, the flow of commit
aefe495 and the sign-off configuration that has stood since commit
a23849e, and from the project's own scripts on the same layouts in the
same run. The function figures (throughput, stalls and latency on the RTL,
coverage and mutants) come from the function checks of run R50 on the RTL
of commit 695dda5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1000 permille | 1000 on the RTL of 695dda5 (R50) and the routed netlists of a74c806 (R49) | testbench `test=workload`, `make -C sim latency` |
| Input stall beyond inserted beats | 0 cycles | 0 on the RTL of 695dda5 (R50) and the routed netlists of a74c806 (R49) | testbench `test=workload`, `make -C sim latency` |
| Worst beat latency | at most 32 cycles | 31 on the RTL of 695dda5 (R50); 31 on the routed netlists of a74c806 (R49) | testbench, `make -C sim latency` |
| Setup at SS, routed, lane | no negative slack | +1.1 ps | R49, sign-off |
| Hold at FF, routed, lane | no negative slack | +5.0 ps func and shift | R49, sign-off |
| Setup at SS, routed, frame partition | no negative slack | +11.7 ps, estimate (SRAMs' typical-only Liberty with a 10% derate) | R49 sign-off of R48's layout |
| Hold at FF, routed, frame partition | no negative slack | +7.5 ps func and shift, estimate (SRAMs' typical-only Liberty with a 10% derate) | R49 sign-off of R48's layout |
| Setup at SS, routed, top | no negative slack | +18.3 ps, estimate (SRAMs' typical-only Liberty with a 10% derate, partitions as their timing views) | R49, sign-off |
| Hold at FF, routed, top | no negative slack | +7.1 ps func and shift, estimate (SRAMs' typical-only Liberty with a 10% derate, partitions as their timing views) | R49, sign-off |
| Flat timing, routed | no negative slack | setup +7.4 ps SS, +166.1 ps FF in func; hold +22.8 ps SS, +5.4 ps FF; shift setup +388.4 ps SS; the measured figure for the interfaces between levels | R49, `scripts/flat_timing.sh` |
| Shift mode, routed | no negative slack | setup +2.18 ns (lane), +2.11 ns (frame), +388.4 ps (top) | R49, sign-off |
| Static IR drop per rail | 1% per partition, 2% top, 3% in all | lane 0.288% VDD and 0.278% VSS, frame 0.515% and 0.404%, top 1.036% and 1.093%; summed 1.551% VDD, 1.497% VSS; estimate (SRAMs' typical power) | R49, sign-off `ir`, `make -f scripts/Makefile.phys ir-drop` |
| DRC, LVS, routing | clean | lane, frame and top clean (0 DRC markers, 0 shorts, 0 opens, router 0 violations) | R49, sign-off |
| Clock slew at typical | at most 60 ps | lane 36.7 ps, frame 15.9 ps, top 56.7 ps | R49, sign-off `clocks` |
| Port register skew | 5% of the period (42.7 ps) | lane 28.4 ps, frame 18.1 ps, top 15.7 ps on `clk` (52.6 ps on `mgmt_clk`, limit 500 ps) | R49, sign-off `clocks` |
| Slew, electrical | Liberty's limits | lane, frame and top clean | R49, sign-off `electrical` |
| SLVT share | at most 28% | lane 0%, frame 2.52%, top 0%, all levels 0.64% | R49, `make -f scripts/Makefile.phys slvt` |
| Starting utilization | lane 58%, frame 52% | 57.80%, 51.99% (71.3% and 62.7% routed) | R49, `make -f scripts/Makefile.phys utilization` |
| Top channels | at most 12 um | 8.016 to 8.208 um between partitions, 8.64 um south strip, 10.0 to 11.08 um at the SRAMs | R49, `make -f scripts/Makefile.phys channels` |
| Coverage, lines and branches | 90% | lane 95.9% and 98.7%, frame 99.6% and 98.9%, top 98.5% and 98.9% | R50, sign-off `coverage` (RTL of 695dda5) |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 17, frame 29 and 18, top 29 and 19 | R50, sign-off `mutants` (RTL of 695dda5) |
| Scan chains | every flop but synchronizer first stages | lane 2,266 and 2,267, frame 2,048 and 3 x 2,049, top 16 chains flushed on the final netlists, 0 errors | R49, `make -C sim scan` |
| Unknown control outputs after reset | none | none in 9,886 core cycles | R49, `make -C sim xprop` (frozen RTL) |

Closed: the specification, interface datasheet (including frames that end
inside their outer headers), protocol models, reference model (with the
GCM-AES-256 and GCM-AES-XPN-256 frames of IEEE Std 802.1AE-2018, Annex C),
the whole RTL at full size, the frame path repair of runs R45, R46, R48,
R49 and R50 in RTL (no frame lost to a VALID change after classification,
the D + j schedule and no extra input stall with short streams, early ends
followed by other frames, mismatched VXLAN frames in a row, frames cut
before their SecTAG in a row, short mismatches that keep their SecTAG in a
row or whose queued messages need no wait, and no hang under
back-pressure), the frame partition and lanes inside their outlines, the
testbench (twelve runs, coverage and mutants over their bars at every
level), the commit model, constraints for both modes at every level, the
flow from synthesis through clock trees, routing, ECO rounds, fill,
parasitics, GDS and partition views at every level, the top's clock plan
and power grid, the assembled top GDS, the sign-off of every level of the
RTL of commit a74c806 (run R49), flat timing across the levels, the
project's scan, reset, latency and physical target scripts, CI with
coverage, the repeatability of the partition stages (run R41), the
estimate against extraction (run R42), the hand-off views with their
read-back (`make handoff`, run R49) and the Integration Notes.

Open:

- The layout and sign-off of the present RTL (commit 695dda5): run R50
  had signed off the lane only, the frame partition was in its ECO rounds
  and the top not started (Status). The frame partition, the top, flat
  timing, the own checks and the hand-off views are still to be run on
  it, and the figures of this page then to be taken from that run.
- Run R49 is not one build from an empty folder: the frame partition's
  layout is run R48's (same inputs by their content stamps), and the top's
  ECO rounds ran again after the fix of commit aefe495.
- In run R49's own checks the clock latency report (`make -f
  scripts/Makefile.phys clock-latency`) read the functional mode at the
  slow corner in all four of its runs for each level, since the flow's
  `-run` target drops its caller's environment. The mode, corner and
  stage now go on the flow's command line, and the report was run again
  alone on R49's layouts with every mode and corner read; the own checks
  as a whole were not run again.
- Two cases of the frame partition are reached by no run: the INFO of an
  encrypted frame that holds a context slot and has left the inserter
  ahead of its decision, which the commit without a slot leaves no frame
  to take (a probe showed every cut frame of the held-broadcast
  `short_stop` cases decided bare), and a lookup request that meets a busy
  lookup record. The mutant check proves the inserter's END wait for the
  first case, stuck at 1, equivalent to the design (run R49), and no held
  broadcast was reached by those `short_stop` cases.
- Whether the frame inputs hold without the 65 ps of extra setup
  uncertainty that the top's repair takes at the frame partition's clock
  pin is not yet decided (`PIN_UNCERTAINTY`).
- Repeatability was shown for every partition stage through global route
  and for the lane's detailed route (identical databases in one folder and
  in a second checkout), the lane's detailed route and ECO round read
  exactly as run R49's in run R50 on a new machine, and the top's first
  ECO round of run R49 read the same when run again. The frame partition's detailed route, its ECO
  rounds and the top's other stages were not repeated. Trial folders with
  a `BUILD_SUFFIX` give their own results.
- The commit model covers the lookup, the held broadcast and the commit
  without a slot, but not the INFO, END and ICV messages or the ICV
  register, and it checks no latency (MSE-TX Protocol Models, section 3.2).
- One mutant in control logic survives at the top (a lane's HALT never
  taken for its current frame), seen at the ports by no run (Test Plan,
  section 5).
- In a flow session with both corners loaded the SDC picks one port
  budget reference register for both, which sign-off, one corner per
  session, need not pick.
- The ECO rounds route every net again, which moves the worst endpoint by
  up to 4.5 ps (R40) and 4.2 ps (R44). Routing only the changed nets made
  the detailed router stop with a segmentation fault (run R41).
- The lane's setup margin at sign-off is +1.1 ps at SS, inside the ECO
  reroute variation above.
- The Integration Notes give run R40's figures (IR drop, clock insertion
  delay, reference arrivals, scan chains, power); they were not measured
  again on run R49's layouts.
- No locked limit was found to misstate the requirements.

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
| `make handoff` | The hand-off views of every level (GDS, LEF, Liberty, netlist, SPEF, SDC) from the signed-off databases into `build/handoff/`, with a manifest, read back in fresh sessions; `make handoff-check` reads them back alone |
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
| `doc/` | Specification, interface datasheet, floorplan notes, integration notes and their generated pin table, test plan, design review, models |
| `runs/` | Table of runs, run records and layout pictures |
