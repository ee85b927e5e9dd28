{
  "top": "turtledove_hdr_4k",
  "files": [
    "build/release_2_0/rtl/hdr_sync.sv",
    "build/release_2_0/rtl/hdr_reset_sync.sv",
    "build/release_2_0/rtl/hdr_clock_gate.sv",
    "build/release_2_0/rtl/hdr_reg_port.sv",
    "build/release_2_0/rtl/hdr_reg_file.sv",
    "build/release_2_0/rtl/hdr_dram_reader.sv",
    "build/release_2_0/rtl/hdr_dram_writer.sv",
    "build/release_2_0/rtl/hdr_lane_gain.sv",
    "build/release_2_0/rtl/hdr_code_lane.sv",
    "build/release_2_0/rtl/hdr_blend_lane.sv",
    "build/release_2_0/rtl/hdr_output_stage.sv",
    "build/release_2_0/rtl/hdr_input_stage.sv",
    "build/release_2_0/rtl/hdr_frame_control.sv",
    "build/release_2_0/rtl/hdr_row_cache.sv",
    "build/release_2_0/rtl/hdr_motion_window.sv",
    "build/release_2_0/rtl/hdr_core_result.sv",
    "build/release_2_0/rtl/hdr_sram_1024x64.sv",
    "build/release_2_0/rtl/hdr_sram_1024x16.sv",
    "build/release_2_0/rtl/turtledove_hdr.sv",
    "build/release_2_0/rtl/turtledove_hdr_4k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
    "top": "tb_4k",
    "files": [
      "tb/axi_dram_model.sv",
      "tb/axi_burst_bounds.sv",
      "tb/tb_turtledove_hdr_4k.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_4k",
      "+test=stalls_resets_4k +seed=1 +verilator+rand+reset+2",
      "+test=limits_4k",
      "+test=malformed_4k",
      "+test=backpressure +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +pix_reset_delay_ns=100",
      "+test=settings",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_handshake +verilator+rand+reset+2",
      "+test=malformed +verilator+rand+reset+2 +verilator+seed+4 +pix_reset_delay_ns=2000",
      "+test=saturation +verilator+rand+reset+2 +verilator+seed+3 +pix_reset_delay_ns=165",
      "+test=axi_errors",
      "+test=throughput"
    ]
  },
  "spec": "build/release_2_0/doc/specification.rst",
  "model": "build/release_2_0/model/turtledove_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/release_2_0/Makefile",
    "sdc": [
      "build/release_2_0/constraints/func.sdc"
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
