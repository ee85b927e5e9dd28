rtl/hdr_sync.sv
rtl/hdr_reset_sync.sv
rtl/hdr_clock_gate.sv
rtl/hdr_sram_512x64.sv
rtl/hdr_sram_512x16.sv
rtl/hdr_reg_port.sv
rtl/hdr_reg_file.sv
rtl/hdr_dram_reader.sv
rtl/hdr_dram_writer.sv
rtl/hdr_lane_gain.sv
rtl/hdr_code_lane.sv
rtl/hdr_blend_lane.sv
rtl/hdr_output_stage.sv
rtl/hdr_input_stage.sv
rtl/hdr_frame_control.sv
rtl/hdr_row_cache.sv
rtl/hdr_motion_window.sv
rtl/hdr_core_result.sv
rtl/turtledove_hdr.sv
