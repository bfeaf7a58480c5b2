# ============================================================================
# func.sdc : functional mode at 140.8 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Main clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.102 [get_ports clk]

# ----------------------------------------------------------------------------
# Forwarded output clock
# ----------------------------------------------------------------------------

# Defined on the output port, where the receiver sees it. The clock tree
# builder cannot take a generated clock on the toggle register's output.
create_generated_clock -name dout_clk -source [get_ports clk] -master_clock clk \
  -divide_by 2 [get_ports dout_clk]

# ----------------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------------

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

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

# Test mode off: the SPI clock mux passes spi_sclk
set_case_analysis 0 [get_ports test_mode]

# Scan shift held off
set_case_analysis 0 [get_ports scan_en]

# BIST enables low at every macro
set_case_analysis 0 [get_pins {*u_collar.bist_en*/Q}]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Liberty capacitance is in pF.
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# SPI interface
# ----------------------------------------------------------------------------

# The budgets count from the spi_sclk edge at its pad, where the master
# sees it, so they are given against the clock's source and not against the
# mean arrival at the registers.
set_input_delay  -clock spi_sclk -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sclk -min 45.0 [get_ports {spi_mosi spi_cs_n}]

# spi_miso leaves on the falling edge, so this gives it 10 ns to the pad.
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Readout port
# ----------------------------------------------------------------------------

set readout [get_ports {dout[*] dout_frame}]

set_output_delay -clock dout_clk -max -1.5 $readout
set_output_delay -clock dout_clk -min  1.5 $readout

# Words and the rising edge of dout_clk leave on the same clk edge. Move the
# setup check back onto that edge and the hold check with it, so that both
# hold the pads within 1.5 ns of the forwarded clock. The assertion
# launch_edge_only in the readout port checks in every testbench run that the
# data registers change only at that edge.
set_multicycle_path  0 -setup -start -to $readout
set_multicycle_path -1 -hold  -start -to $readout

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Hit inputs are sampled at the pads on both clk edges, each behind the same
# chain of five delay cells that the shift mode's input hold needs. Bound pad
# to first synchronizer stage at 6 ns, and cut the hold check, which an
# asynchronous input does not have. The spread between channels is not
# bounded here: make hit-spread holds it on the final layout at every corner
# (Rishikesh-SYNC specification, section 12).
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {hit_in[*]}]
set_false_path -hold -from [get_ports {hit_in[*]}]

# Fast commands and the reset are held for many cycles and enter through
# synchronizers, or straight into the idle SPI side. Bound them to one clk
# period and cut the hold check.
set_max_delay 7.102 -ignore_clock_latency -from [get_ports {fc_bcr fc_cal rst_n}]
set_false_path -hold -from [get_ports {fc_bcr fc_cal rst_n}]

# ----------------------------------------------------------------------------
# SPI crossings
# ----------------------------------------------------------------------------

# Request toggles and the acknowledge pass two-flop synchronizers, and the
# address and data words are held across the handshake. Bound every path
# between spi_sclk and clk to one clk period, so that a held word settles
# before its synchronized toggle takes it, and cut the hold check.
set_max_delay 7.102 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.102 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
