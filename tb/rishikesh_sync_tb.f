// ============================================================================
// rishikesh_sync_tb.f : testbench and RTL file list
// ============================================================================
+incdir+tb
tb/rishikesh_sync_tb_pkg.sv
tb/sram_2p_fault_model.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/synchronizer.sv
rtl/crossing_timer.sv
rtl/delay_line.sv
rtl/mbist_collar.sv
rtl/sram_2p_256x32.sv
rtl/derandomizer.sv
rtl/synchronizer_falling.sv
rtl/reset_sync_falling.sv
rtl/hit_sampler.sv
rtl/front_end.sv
rtl/hist_engine.sv
rtl/mbist_ctrl.sv
rtl/mbist_pipe.sv
rtl/packer.sv
rtl/pad_input.sv
rtl/pad_output.sv
rtl/pad_supply.sv
rtl/readout_port.sv
rtl/reg_file.sv
rtl/reset_sync.sv
rtl/spi_slave.sv
rtl/zero_suppress.sv
rtl/rishikesh_sync.sv
tb/rishikesh_sync_tb.sv
