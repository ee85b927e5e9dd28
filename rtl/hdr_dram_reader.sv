module hdr_dram_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_start,
  input  logic         rd_abort,
  input  logic [31:0]  acc_base,
  input  logic [31:0]  row_stride,
  input  logic [10:0]  frame_width,
  input  logic [10:0]  frame_height,
  input  logic         write_idle,
  output logic         rd_busy,

  output logic         pf_wvalid,
  output logic [127:0] pf_wdata,
  input  logic         pf_wready,
  input  logic         pf_release,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         evt_read_error
);
endmodule
