# ==============================================================================
# shift.sdc
# Scan shift mode constraints of ibiza_gnn
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable is not held here. Held at 1, it would stop the clock edge at every
# clock gate's test enable in a plain timing tool, and leave itself untimed, so
# it is timed as an input like the other ports.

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

set timed_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser m_axis_tready scan_in[*] scan_en}]
set timed_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[*]}]

# Every port, streams and scan alike
set_input_delay  {*}$outside -max 3000 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 3000 $timed_outputs
set_output_delay {*}$outside -min 0    $timed_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous at the port and enters a two-flop synchronizer, so it
# has no input delay. Its wire to the first stage is bounded to one period,
# and the hold check is dropped because the synchronizer resolves the arrival.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
