# ==============================================================================
# func.sdc
# Functional mode constraints of ibiza_gnn
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 666

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set west_outputs [get_ports s_axis_tready]
set east_inputs  [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# West stream
set_input_delay  {*}$outside -max 285 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 285 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# East stream
set_input_delay  {*}$outside -max 355 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 355 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# Scan ports carry no functional data, but keep a budget so that every port
# stays timed in this mode too.
set_input_delay  {*}$outside -max 250 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous at the port and enters a two-flop synchronizer, so it
# has no input delay. Its wire to the first stage is bounded to one period,
# and the hold check is dropped because the synchronizer resolves the arrival.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
