# ============================================================================
# mse_frame.toml
# Sign-off configuration of the frame partition
# ============================================================================
include = "signoff/mse_frame.limits.toml"
design  = "designs/mse_frame.json"
patience = 3

[files]
synth = "build/flow/mse_frame/synth.v"
odb   = "build/flow/mse_frame/final.odb"
gds   = "build/flow/mse_frame/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/mse_frame_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mse_frame_shift.sdc"]

# port budgets, derived in the floorplan and clocking notes
[[timing.port]]
name      = ["bc_in_*"]
modes     = ["func"]
input_ns  = [0.02, 0.440]

[[timing.port]]
name      = ["bc_in_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]

[[timing.port]]
name      = ["cfg_*", "ctx_*", "s_axis_*"]
modes     = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.02, 0.560]

# ctx_valid enables the top's context registers in the band (the held PN
# and tag and the three tables' addresses), so the top keeps 680 ps of it
# and the partition 173 ps
[[timing.port]]
name      = ["ctx_valid"]
modes     = ["func"]
output_ns = [0.0, 0.680]

# The frame output's ready input comes through the top's port buffer and
# its wire to the corner pin, at least 16.2 ps at FF (run R26).
[[timing.port]]
name      = ["m_axis_tready"]
modes     = ["func"]
input_ns  = [0.015, 0.528333]

[[timing.port]]
name      = ["bc_west_*", "bc_east_*", "blk_*", "ct_*", "ph_*", "m_axis_*", "rst_n", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.528333]
output_ns = [0.0, 0.528333]

[[timing.port]]
name      = ["bc_in_*", "s_axis_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.5]

# the same top wire drives the ready input in both modes (run R33)
[[timing.port]]
name      = ["m_axis_tready"]
modes     = ["shift"]
input_ns  = [0.015, 2.5]

[[timing.port]]
name      = ["bc_*", "blk_*", "ct_*", "ph_*", "cfg_*", "ctx_*", "s_axis_*", "m_axis_*", "rst_n", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# port drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# memories of the top, for the top-level testbench
[[macro]]
name  = "fakeram7_256x256"

[[macro]]
name  = "fakeram_256x128"

# structure
[[allow]]
what   = "unread_input"
names  = ["ct_west_seq[3]", "ct_east_seq[3]"]
reason = "a returning block's sequence carries the frame's context tag in bit 3, and the return slot in bits 2:0 is all the frame partition reads back"

[[allow]]
what   = "unread_input"
names  = ["ph_west_lane", "ph_east_lane"]
reason = "partial hashes are folded by their context tag in any lane order, so the lane number that each lane's hash carries along the chain is not read"
