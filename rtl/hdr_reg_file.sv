module hdr_reg_file #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  xfer_req,
  input  logic                  xfer_we,
  input  logic [11:0]           xfer_addr,
  input  logic [31:0]           xfer_wdata,
  output logic                  xfer_ack,
  output logic [31:0]           xfer_rdata,

  input  logic                  bank_copy,
  output logic                  active_run,
  output logic                  active_enable,
  output logic [10:0]           frame_width,
  output logic [10:0]           frame_height,
  output logic [15:0]           exposure,
  output logic [12:0]           sat_threshold,
  output logic [31:0]           acc_base,
  output logic [31:0]           row_stride,

  input  logic [LANES*5-1:0]    noise_index,
  output logic [LANES*16-1:0]   noise_base,
  output logic [LANES*16-1:0]   noise_slope,
  input  logic [LANES*6-1:0]    alpha_index,
  output logic [LANES*10-1:0]   alpha_value,

  input  logic                  evt_drop_disabled,
  input  logic                  evt_drop_range,
  input  logic                  evt_frame_error,
  input  logic                  evt_read_error,
  input  logic                  evt_write_error,
  input  logic                  frame_busy
);
endmodule
