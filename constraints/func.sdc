# ============================================================================
# func.sdc
# Functional-mode constraints of hdrm
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# The implementation flow (flow/hdrm.sdc) sets hdrm_flow and leaves the test
# pins free, so that shift and bypass paths are timed and repaired there.
if {![info exists ::hdrm_flow]} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchroniser is in use, not its test bypass.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Pixel input (aggregator, west edge)
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -min 0.0 [get_ports in_*]
set_input_delay {*}$outside -max 3.3 [get_ports in_*]

# ----------------------------------------------------------------------------
# Pixel output (formatter, east edge)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -min 0.0  [get_ports out_*]
set_output_delay {*}$outside -max 3.75 [get_ports out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no data in functional operation. Their ports get the pixel
# interface's budgets, so that every port is timed.
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_input_delay  {*}$outside -max 3.3  [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
set_output_delay {*}$outside -max 3.75 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through hdrm_reset_sync.
# The pin keeps a bound of one period to every reset pin it reaches, and no
# removal check, because its release is synchronised.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.333
# The release is resolved by the synchroniser's two stages, so removal is not
# checked at the pin.
set_false_path -hold -from [get_ports rst_n]
