`timescale 1ns / 1ps

// the top-level testbench, tb or that of the derivative
`ifndef BENCH_TOP
`define BENCH_TOP tb
`endif

module sram_probe #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [DATA_BITS-1:0]    A_DIN,
  input logic [DATA_BITS-1:0]    A_BM,
  input logic                    A_BIST_EN
);

  string macro;
  bit asserted = 1'b0;
  bit released = 1'b0;
  int edges = 0;
  int edges_in_reset = 0;
  int reads = 0;
  int writes = 0;
  int unknown = 0;
  realtime last_edge = -1.0;
  realtime period = 0.0;

  // the macro's path below the design's top
  initial begin
    macro = $sformatf("%m");
    for (int i = 0; i + 5 <= macro.len(); i++)
      if (macro.substr(i, i + 4) == ".dut.") begin
        macro = macro.substr(i + 5, macro.len() - 1);
        break;
      end
    if (macro.len() > 8 && macro.substr(macro.len() - 8, macro.len() - 1) == ".u_probe")
      macro = macro.substr(0, macro.len() - 9);
  end

  // after the first release of the pixel reset
  always @(`BENCH_TOP.dut.pix_rst_n)
    if (`BENCH_TOP.dut.pix_rst_n === 1'b0)
      asserted = 1'b1;
    else if (`BENCH_TOP.dut.pix_rst_n === 1'b1 && asserted)
      released = 1'b1;

  // Pins are taken as sampled before the edge, so the order in which the
  // cell models update at the edge does not matter. An unknown enable counts
  // as a possible access.
  always @(posedge A_CLK) begin
    logic men;
    logic wen;
    logic ren;
    logic access;
    logic write;
    string faults;
    men = $sampled(A_MEN);
    wen = $sampled(A_WEN);
    ren = $sampled(A_REN);
    access = men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0);
    write = men !== 1'b0 && wen !== 1'b0;
    faults = "";
    if ($sampled(A_BIST_EN) !== 1'b0)
      faults = {faults, $sformatf(", A_BIST_EN %b", $sampled(A_BIST_EN))};
    if (access && $isunknown({men, wen, ren}))
      faults = {faults, $sformatf(", enable unknown (A_MEN %b, A_WEN %b, A_REN %b)", men, wen, ren)};
    if (access && $isunknown($sampled(A_ADDR)))
      faults = {faults, $sformatf(", A_ADDR %b", $sampled(A_ADDR))};
    if (write && $isunknown($sampled(A_DIN)))
      faults = {faults, $sformatf(", A_DIN %h", $sampled(A_DIN))};
    if (write && $isunknown($sampled(A_BM)))
      faults = {faults, $sformatf(", A_BM %h", $sampled(A_BM))};

    // the clock period, the shortest time between two rising edges
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;

    edges++;
    if (!released)
      edges_in_reset++;
    if (faults != "") begin
      unknown++;
      if (unknown <= 5)
        $display("sram xcheck: %s at %0.3f ns%s", macro, $realtime, faults);
    end
    if (released && men === 1'b1 && wen === 1'b1)
      writes++;
    else if (released && men === 1'b1 && ren === 1'b1)
      reads++;
  end

  final begin
    $display("sram xcheck: %s: %0d edges, %0d of them before the reset ends, %0d reads and %0d writes after it, %0d with an unknown pin",
             macro, edges, edges_in_reset, reads, writes, unknown);
    if (period > 0.0)
      $display("sram xcheck: %s: clock period %0.3f ns", macro, period);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_probe #(.ADDRESS_BITS(9), .DATA_BITS(64)) u_probe (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_probe #(.ADDRESS_BITS(9), .DATA_BITS(16)) u_probe (.*);
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_probe #(.ADDRESS_BITS(10), .DATA_BITS(64)) u_probe (.*);
bind RM_IHPSG13_1P_1024x16_c2_bm_bist sram_probe #(.ADDRESS_BITS(10), .DATA_BITS(16)) u_probe (.*);
