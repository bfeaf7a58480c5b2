{
  "top": "rishikesh_sync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/crossing_timer.sv",
    "rtl/delay_line.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/derandomizer.sv",
    "rtl/synchronizer_falling.sv",
    "rtl/reset_sync_falling.sv",
    "rtl/hit_sampler.sv",
    "rtl/front_end.sv",
    "rtl/hist_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_pipe.sv",
    "rtl/packer.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_supply.sv",
    "rtl/readout_port.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_slave.sv",
    "rtl/zero_suppress.sv",
    "rtl/rishikesh_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.102,
      "target_ns": 7.102
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rishikesh_sync_tb",
    "files": [
      "tb/rishikesh_sync_tb_pkg.sv",
      "tb/rishikesh_sync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=reset_chip",
      "+test=reset_spi",
      "+test=crossing",
      "+test=histogram",
      "+test=derandomizer",
      "+test=mbist",
      "+test=hist_clear",
      "+test=reset_clock_stop",
      "+test=mbist_fault",
      "+test=reset_state"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rishikesh_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
