`timescale 1ns / 1ps

// the top of the design under check, turtledove_hdr or its derivative
`ifndef DESIGN_TOP
`define DESIGN_TOP turtledove_hdr
`endif

module tb;

  localparam real CFG_PERIOD = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real WATCH_LENGTH = 2000.0;

  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic pix_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  wire          s_axis_tready;
  wire  [47:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_awvalid;
  wire  [127:0] m_axi_wdata;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;

  // The pixel period is the checked design's own, so the check has no
  // default for it.
  real pix_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period) || pix_period <= 0.0)
      $fatal(1, "reset xcheck: no pix_clk period given (+period_ns)");
  end

  // clocks out of phase
  initial #1.7 forever #(pix_period / 2) pix_clk = ~pix_clk;
  initial #3.1 forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // period seen at the clock input, between the last two rising edges
  realtime pix_edge = -1.0;
  realtime pix_period_seen = 0.0;

  always @(posedge pix_clk) begin
    if (pix_edge >= 0.0)
      pix_period_seen = $realtime - pix_edge;
    pix_edge = $realtime;
  end

  // Inputs are idle: no valid, request or ready, and the payloads that these
  // qualify are unknown.
  `DESIGN_TOP dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  ({32{1'bx}}),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'bx),
    .s_axis_tlast  (1'bx),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   ({128{1'bx}}),
    .m_axi_rresp   (2'bxx),
    .m_axi_rlast   (1'bx),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_bresp   (2'bxx),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .reg_req       (1'b0),
    .reg_we        (1'bx),
    .reg_addr      ({12{1'bx}}),
    .reg_wdata     ({32{1'bx}}),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // control outputs by clock, named from the left
  wire [17:0] pix_controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axi_arvalid, m_axi_rready,
                              m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, scan_out[7:0]};
  wire [1:0]  cfg_controls = {reg_ack, scan_out[8]};

  string pix_names [18] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axi_arvalid",
                            "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                            "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                            "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  string cfg_names [2] = '{"reg_ack", "scan_out[8]"};

  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic check(string names [], logic [31:0] values);
    samples++;
    foreach (names[i]) begin
      if ($isunknown(values[names.size() - 1 - i])) begin
        unknown++;
        if (unknown <= 10)
          $display("reset xcheck: %s is %b at %0.3f ns", names[i], values[names.size() - 1 - i], $realtime);
      end
    end
  endtask

  always @(negedge pix_clk)
    if (watching)
      check(pix_names, 32'(pix_controls));

  always @(negedge cfg_clk)
    if (watching)
      check(cfg_names, 32'(cfg_controls));

  // Both resets go from unknown to asserted before the first clock edge, are
  // held for the minimum length and are released together between edges.
  initial begin
    #0.5;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_LENGTH);
    watching = 1'b0;
    $display("reset xcheck: pix_clk period %0.3f ns", pix_period_seen);
    $display("reset xcheck: %0d outputs, %0d samples after reset, %0d unknown", $bits(pix_controls) + $bits(cfg_controls),
             samples, unknown);
    if (unknown != 0)
      $error("reset xcheck: control outputs are unknown after reset");
    $finish;
  end

endmodule
