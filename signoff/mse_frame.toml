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
name      = ["bc_in_*", "cfg_*", "ctx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.628333]
output_ns = [0.0, 0.628333]

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["bc_west_*", "bc_east_*", "blk_*", "ct_*", "ph_*", "m_axis_*", "rst_n", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.528333]
output_ns = [0.0, 0.528333]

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
