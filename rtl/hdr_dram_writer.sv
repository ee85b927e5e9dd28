module hdr_dram_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_start,
  input  logic [31:0]  acc_base,
  input  logic [31:0]  row_stride,
  input  logic [10:0]  frame_width,

  input  logic         wb_valid,
  input  logic [127:0] wb_data,
  output logic [4:0]   wb_free,
  output logic         write_idle,

  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic         evt_write_error
);
endmodule
