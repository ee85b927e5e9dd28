module hdr_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

`ifndef SYNTHESIS
  // read data is captured two edges after the read, so a second access that
  // changes A_DOUT must not follow in the next cycle
  property read_spacing;
    @(posedge clk) disable iff (!rst_n) read |=> !read;
  endproperty

  read_spacing_check : assert property (read_spacing)
    else $error("hdr_sram_1024x64: read or write-through in the cycle after a read");
`endif

endmodule
