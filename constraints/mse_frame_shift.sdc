# ============================================================================
# mse_frame_shift.sdc
# Frame partition, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 5000.0 [get_ports clk]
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
# Shift mode holds the shift enable high, which selects the scan inputs of
# every flop and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
if {![info exists ::mse_abstract] || !$::mse_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ============================================================================
# Ports
# ============================================================================
# Every port gets half the 5 ns shift period outside the partition. The
# broadcast inputs come straight from the top's broadcast registers in this
# mode too, whose clock-to-output alone is at least 20 ps at FF, so their
# minimum is 20 ps as in the functional mode; at 0 ps one of them missed
# hold by 1.1 ps at FF (run R22). The frame inputs (s_axis_*) keep their
# functional minimum of 20 ps too: the top's port buffer and band wire lie
# in front of them in both modes. The ready input (m_axis_tready) keeps its
# functional minimum of 15 ps for the same reason: at 0 ps its path into
# the output registers missed hold by 9.7 ps at FF in this mode (run R33).
set outside [at_mean_arrival clk]
set data_inputs {}
set broadcast_inputs {}
set ready_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match bc_in_* $name] || [string match s_axis_* $name]} {
    lappend broadcast_inputs $port
  } elseif {$name eq "m_axis_tready"} {
    lappend ready_inputs $port
  } elseif {$name ne "scan_en"} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set_input_delay  {*}$outside -max 2500.0 $data_inputs
set_input_delay  {*}$outside -min 0.0    $data_inputs
set_input_delay  {*}$outside -max 2500.0 $broadcast_inputs
set_input_delay  {*}$outside -min 20.0   $broadcast_inputs
set_input_delay  {*}$outside -max 2500.0 $ready_inputs
set_input_delay  {*}$outside -min 15.0   $ready_inputs
set_output_delay {*}$outside -max 2500.0 $data_outputs
set_output_delay {*}$outside -min 0.0    $data_outputs
