# ============================================================================
# mse_frame_func.sdc
# Frame partition, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 853.333 [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the shift enable low, which also opens every clock
# gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
if {![info exists ::mse_abstract] || !$::mse_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set outside [at_mean_arrival clk]

# ============================================================================
# Lane chains
# ============================================================================
# Every chain port is registered at the partition's edge. A hop between two
# partitions leaves 300 ps inside each and 228 ps for the top's channel wire.
set chain_inputs  [get_ports {ct_west_* ct_east_* ph_west_* ph_east_*}]
set chain_outputs [get_ports {bc_west_* bc_east_* blk_west_* blk_east_*}]
set_input_delay  {*}$outside -max 528.333 $chain_inputs
set_input_delay  {*}$outside -min 0.0     $chain_inputs
set_output_delay {*}$outside -max 528.333 $chain_outputs
set_output_delay {*}$outside -min 0.0     $chain_outputs

# ============================================================================
# Broadcast, context and register buses
# ============================================================================
# These run up to the top's band beside the SRAMs. Outputs give the top
# 560 ps and keep 268 ps. The broadcast and register inputs give the top
# 440 ps and keep 388 ps, because they run to both station banks at the
# partition's south corners and the top's side took under 280 ps (run R18).
# The broadcast inputs come straight from the top's broadcast registers,
# whose clock-to-output alone is at least 20 ps at FF, so their minimum is
# 20 ps. At 0 ps, hold repair put a buffer on every one of the 865 inputs
# in front of both station banks (run R15).
set band_inputs  [get_ports -filter "direction == input"  {bc_in_* cfg_*}]
set band_outputs [get_ports -filter "direction == output" {ctx_* cfg_*}]
set_input_delay  {*}$outside -max 440.0 $band_inputs
set_input_delay  {*}$outside -min 0.0   [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$outside -min 20.0  [get_ports bc_in_*]
set_output_delay {*}$outside -max 560.0 $band_outputs
set_output_delay {*}$outside -min 0.0   $band_outputs
# ctx_valid enables the top's context registers in the band (the held PN
# and tag and the three tables' addresses), whose enable tree took 497 ps
# at SS there in run R18, so the top keeps 680 ps of it.
set_output_delay {*}$outside -max 680.0 [get_ports ctx_valid]

# ============================================================================
# Frame input
# ============================================================================
# 460 ps outside the top and 100 ps along the top's band from the west
# edge, where the placed top's wire took 77 ps. The minimum is 20 ps: the
# top's port buffer and its band wire took at least 31.4 ps at FF (run R24),
# and at 0 ps hold repair put a 42 ps buffer (SS) on the keep input's path
# to the ready register, which then missed setup by 39 ps in flat timing.
set_input_delay  {*}$outside -max 560.0 [get_ports -filter "direction == input" s_axis_*]
set_input_delay  {*}$outside -min 20.0  [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$outside -max 560.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0   [get_ports s_axis_tready]

# ============================================================================
# Frame output
# ============================================================================
# 300 ps outside the top and 228 ps from the notch's edge to the corner pins.
# The ready input's minimum is 15 ps: the top's port buffer and its wire to
# the corner pin took at least 16.2 ps at FF (run R26), and at 0 ps hold
# repair put a 63 ps buffer (SS) on its path into the output registers.
set_output_delay {*}$outside -max 528.333 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$outside -min 0.0     [get_ports -filter "direction == output" m_axis_*]
set_input_delay  {*}$outside -max 528.333 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 15.0    [get_ports m_axis_tready]

# ============================================================================
# Reset and scan
# ============================================================================
set_input_delay  {*}$outside -max 528.333 [get_ports {rst_n scan_in*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 528.333 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]
