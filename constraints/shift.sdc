# ============================================================================
# shift.sdc : scan shift and capture at 20 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The SPI side runs from clk through its test clock mux, and dout_clk is a
# plain scan output, so clk is the only clock of this mode.
create_clock -name clk -period 50.0 [get_ports clk]

# ----------------------------------------------------------------------------
# Margins and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test mode on: clk drives the SPI side, resets come straight from rst_n and
# clock gates are held open. scan_en stays free so that both shift and
# capture are timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high in test mode, through shift and capture, so no
# reset fires while patterns are applied.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Liberty capacitance is in pF.
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------

# The tester's budgets count from the test clock at the clk pad, so they
# are given against the clock's source.
set tester_inputs [get_ports {
  hit_in[*] rst_n fc_bcr fc_cal spi_sclk spi_cs_n spi_mosi test_mode scan_en
}]

set_input_delay  -clock clk -max 10.0 $tester_inputs
set_input_delay  -clock clk -min  0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min  0.0 [all_outputs]
