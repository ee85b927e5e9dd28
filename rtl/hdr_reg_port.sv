module hdr_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);
endmodule
