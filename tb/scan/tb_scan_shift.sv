`timescale 1ns / 1ps

// the top of the design under check, turtledove_hdr or its derivative
`ifndef DESIGN_TOP
`define DESIGN_TOP turtledove_hdr
`endif

module tb;

  localparam int CHAINS = 9;

  // alternating bits, a walking one and a walking zero
  localparam int PATTERN_LENGTH = 48;
  localparam logic [0:PATTERN_LENGTH-1] PATTERN = 48'b0101010101010101_0000000100000000_1111111011111111;

  logic         clock = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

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

  // shift mode: both clocks at the scan rate of the shift constraints, resets
  // released
  real period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      $fatal(1, "scan shift: no shift clock period given (+period_ns)");
    forever #(period / 2) clock = ~clock;
  end

  // period seen at the clock, between the last two rising edges
  realtime last_edge = -1.0;
  realtime period_seen = 0.0;

  always @(posedge clock) begin
    if (last_edge >= 0.0)
      period_seen = $realtime - last_edge;
    last_edge = $realtime;
  end

  `DESIGN_TOP dut (
    .pix_clk       (clock),
    .pix_rst_n     (1'b1),
    .cfg_clk       (clock),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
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
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int longest;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
      matched[chain] = 0;
      mismatched[chain] = 0;
    end

    // After n rising edges, scan_out shows the bit that went in n - length
    // edges before. Outputs are read and inputs changed at the falling edge.
    for (int edges = 0; edges < longest + PATTERN_LENGTH; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edges - length[chain];
        if (position >= 0 && position < PATTERN_LENGTH) begin
          if (scan_out[chain] === PATTERN[position]) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 4)
              $display("scan chain %0d: bit %0d of the pattern came out as %b, expected %b",
                       chain, position, scan_out[chain], PATTERN[position]);
          end
        end
        scan_in[chain] = edges < PATTERN_LENGTH ? PATTERN[edges] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d of %0d pattern bits matched, %s", chain, length[chain],
               matched[chain], PATTERN_LENGTH, matched[chain] == PATTERN_LENGTH ? "PASS" : "FAIL");
      if (matched[chain] != PATTERN_LENGTH)
        failed++;
    end
    $display("scan shift: shift clock period %0.3f ns", period_seen);
    $display("scan shift: %0d chains, %0d failed", CHAINS, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
