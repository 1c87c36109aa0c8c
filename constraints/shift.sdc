# ============================================================================
# shift.sdc
# Scan-shift constraints of hdrm
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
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
# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchroniser, so rst_n reaches the registers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan ports (tester, south edge)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_input_delay  {*}$outside -max 10.0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Pixel ports
# ----------------------------------------------------------------------------
# The pixel interface is idle during shift. It keeps its functional budgets,
# so that every port is timed.
set_input_delay  {*}$outside -min 0.0  [get_ports in_*]
set_input_delay  {*}$outside -max 3.3  [get_ports in_*]
set_output_delay {*}$outside -min 0.0  [get_ports out_*]
set_output_delay {*}$outside -max 3.75 [get_ports out_*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to the tester clock and, through the test bypass,
# reaches every register's reset pin. It keeps a bound of one functional
# period and no removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.333
# The tester moves rst_n only while the clock is stopped, so removal is not
# checked.
set_false_path -hold -from [get_ports rst_n]
