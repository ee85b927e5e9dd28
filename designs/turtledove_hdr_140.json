{
  "top": "turtledove_hdr_140",
  "files": [
    "rtl/hdr_sync.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_sram_512x64.sv",
    "rtl/hdr_sram_512x16.sv",
    "rtl/hdr_reg_port.sv",
    "rtl/hdr_reg_file.sv",
    "rtl/hdr_dram_reader.sv",
    "rtl/hdr_dram_writer.sv",
    "rtl/hdr_lane_gain.sv",
    "rtl/hdr_code_lane.sv",
    "rtl/hdr_blend_lane.sv",
    "rtl/hdr_output_stage.sv",
    "rtl/hdr_input_stage.sv",
    "rtl/hdr_frame_control.sv",
    "rtl/hdr_row_cache.sv",
    "rtl/hdr_motion_window.sv",
    "rtl/hdr_core_result.sv",
    "rtl/turtledove_hdr.sv",
    "rtl/turtledove_hdr_140.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/axi_dram_model_140.sv",
      "tb/tb_turtledove_hdr_140.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_140",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +pix_reset_delay_ns=100",
      "+test=settings",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_handshake +verilator+rand+reset+2",
      "+test=malformed_140",
      "+test=limits",
      "+test=tall",
      "+test=saturation +verilator+rand+reset+2 +verilator+seed+3 +pix_reset_delay_ns=165",
      "+test=axi_errors",
      "+test=throughput_140"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/turtledove_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
