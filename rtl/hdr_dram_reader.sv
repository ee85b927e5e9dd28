module hdr_dram_reader #(
  parameter int WIDTH_BITS = 11,
  parameter int ROW_BITS = 11,
  parameter int WORD_BITS = 9,
  parameter int ADDRESS_BITS = 9,
  parameter int READ_WORDS = 64,
  parameter int READ_BURSTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_start,
  input  logic         rd_abort,
  input  logic [31:0]  acc_base,
  input  logic [31:0]  row_stride,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0] frame_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROW_BITS-1:0] frame_height,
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

  localparam int BURST_WORDS = 16;
  localparam int DUE_BITS = $clog2(READ_WORDS + BURST_WORDS + 1);
  localparam int OUT_BITS = $clog2(READ_BURSTS + 1);
  localparam int CREDIT_BITS = ADDRESS_BITS + 1;
  localparam logic [CREDIT_BITS-1:0] RING_WORDS = CREDIT_BITS'(2 ** ADDRESS_BITS);

  logic         waiting;
  logic         issuing;
  logic         discard;
  logic [ROW_BITS-1:0]  rows_left;
  logic [WORD_BITS-1:0] words_left;
  logic [31:0]  row_addr;
  logic [31:0]  burst_addr;
  logic [CREDIT_BITS-1:0] credit;
  logic [OUT_BITS-1:0] bursts_out;
  logic [DUE_BITS-1:0] beats_due;

  logic [WORD_BITS-1:0] row_words;
  logic [4:0]   burst_len;
  logic         row_end;
  logic [31:0]  next_row_addr;
  logic         issue_allowed;
  logic         issue;
  logic         burst_done;

  logic         taken;
  logic         taken_last;
  logic [1:0]   taken_resp;
  logic [127:0] taken_data;
  logic         held_valid;
  logic [127:0] held_data;
  logic         out_free;
  logic         forward;

  logic         waiting_next;
  logic         issuing_next;
  logic         discard_next;
  logic [DUE_BITS-1:0] beats_due_next;
  logic         held_valid_next;
  logic         pf_wvalid_next;
  logic         arvalid_next;

  logic         gclk_row;
  logic         gclk_burst;
  logic         count_load;
  logic         gclk_count;
  logic         gclk_address;

  // next burst
  assign row_words = WORD_BITS'(frame_width >> 2);
  assign burst_len = words_left >= WORD_BITS'(BURST_WORDS) ? 5'(BURST_WORDS) : words_left[4:0];
  assign row_end = words_left == WORD_BITS'(burst_len);
  assign next_row_addr = row_addr + row_stride;

  assign issue_allowed = issuing
                      && bursts_out < OUT_BITS'(READ_BURSTS)
                      && beats_due + DUE_BITS'(burst_len) <= DUE_BITS'(READ_WORDS)
                      && credit >= CREDIT_BITS'(burst_len);

  // A burst is issued only into an empty address register, so that
  // m_axi_arready drives nothing but the valid flop.
  assign issue = issue_allowed && !rd_abort && !m_axi_arvalid;

  assign burst_done = taken && taken_last;

  // frame sequence
  always_comb begin
    waiting_next = waiting;
    issuing_next = issuing;
    if (rd_start) begin
      waiting_next = 1'b1;
    end else if (rd_abort) begin
      waiting_next = 1'b0;
    end else if (waiting && write_idle && !discard) begin
      waiting_next = 1'b0;
    end

    if (rd_abort) begin
      issuing_next = 1'b0;
    end else if (waiting && write_idle && !discard && !rd_start) begin
      issuing_next = 1'b1;
    end else if (issue && row_end && rows_left == ROW_BITS'(1)) begin
      issuing_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      issuing <= 1'b0;
    end else begin
      waiting <= waiting_next;
      issuing <= issuing_next;
    end
  end

  // row and burst counters
  hdr_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (rd_start || issue_allowed),
    .scan_en (scan_en),
    .gclk    (gclk_row)
  );

  hdr_clock_gate u_gate_burst (
    .clk     (clk),
    .enable  (rd_start || issue_allowed),
    .scan_en (scan_en),
    .gclk    (gclk_burst)
  );

  always_ff @(posedge gclk_row or negedge rst_n) begin
    if (!rst_n) begin
      rows_left <= '0;
      row_addr <= '0;
    end else if (rd_start) begin
      rows_left <= frame_height;
      row_addr <= acc_base;
    end else if (issue && row_end) begin
      rows_left <= rows_left - 1'b1;
      row_addr <= next_row_addr;
    end
  end

  always_ff @(posedge gclk_burst or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      burst_addr <= '0;
    end else if (rd_start) begin
      words_left <= row_words;
      burst_addr <= acc_base;
    end else if (issue) begin
      if (row_end) begin
        words_left <= row_words;
        burst_addr <= next_row_addr;
      end else begin
        words_left <= words_left - WORD_BITS'(BURST_WORDS);
        burst_addr <= burst_addr + 32'(BURST_WORDS * 16);
      end
    end
  end

  // The credit and in-flight counts change only at a start, an issue, a
  // release or a taken beat, so they share a gate rather than the free clock.
  assign count_load = rd_start || issue || pf_release || taken;

  hdr_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (gclk_count)
  );

  // ring credit
  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (rd_start) begin
      credit <= RING_WORDS;
    end else begin
      credit <= credit + CREDIT_BITS'(pf_release) - (issue ? CREDIT_BITS'(burst_len) : '0);
    end
  end

  // read address channel
  assign arvalid_next = issue || (m_axi_arvalid && !m_axi_arready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= arvalid_next;
    end
  end

  hdr_clock_gate u_gate_address (
    .clk     (clk),
    .enable  (issue_allowed),
    .scan_en (scan_en),
    .gclk    (gclk_address)
  );

  always_ff @(posedge gclk_address or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_araddr <= '0;
      m_axi_arlen <= '0;
    end else if (issue) begin
      m_axi_araddr <= burst_addr;
      m_axi_arlen <= 8'(burst_len - 5'd1);
    end
  end

  // bursts and beats in flight, counted from the address load
  assign beats_due_next = beats_due + (issue ? DUE_BITS'(burst_len) : '0) - DUE_BITS'(taken);

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      bursts_out <= '0;
      beats_due <= '0;
    end else begin
      bursts_out <= bursts_out + OUT_BITS'(issue) - OUT_BITS'(burst_done);
      beats_due <= beats_due_next;
    end
  end

  // An abort discards every beat of the bursts already issued. New bursts
  // are held back until the last of them has arrived, so a beat is never
  // taken for the next frame.
  assign discard_next = (discard || rd_abort) && beats_due_next != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else begin
      discard <= discard_next;
    end
  end

  // read data: capture register, held register and output register
  assign out_free = !pf_wvalid || pf_wready;
  assign forward = held_valid && out_free && !rd_abort;
  assign held_valid_next = (taken && !discard && !rd_abort) || (held_valid && !forward && !rd_abort);
  assign pf_wvalid_next = !rd_abort && (forward || (pf_wvalid && !pf_wready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pf_wvalid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      pf_wvalid <= pf_wvalid_next;
    end
  end

  // The capture register loads only on the handshake, with m_axi_rready
  // from its flop as the one gate between the port and the clock gates,
  // since the DRAM holds a refused beat on the bus for several cycles. Its
  // beat always moves on at the next edge, and the handshake, registered,
  // says whether it holds one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    taken_last <= m_axi_rlast;
    taken_resp <= m_axi_rresp;
  end

  // data registers in halves of 64 flops
  for (genvar h = 0; h < 2; h++) begin : gen_data
    logic        gclk_capture;
    logic        gclk_held;
    logic        gclk_forward;
    logic [63:0] capture_half;
    logic [63:0] held_half;
    logic [63:0] forward_half;

    hdr_clock_gate u_gate_capture (
      .clk     (clk),
      .enable  (m_axi_rvalid && m_axi_rready),
      .scan_en (scan_en),
      .gclk    (gclk_capture)
    );

    hdr_clock_gate u_gate_held (
      .clk     (clk),
      .enable  (taken),
      .scan_en (scan_en),
      .gclk    (gclk_held)
    );

    hdr_clock_gate u_gate_forward (
      .clk     (clk),
      .enable  (held_valid),
      .scan_en (scan_en),
      .gclk    (gclk_forward)
    );

    always_ff @(posedge gclk_capture) begin
      capture_half <= m_axi_rdata[h*64 +: 64];
    end

    always_ff @(posedge gclk_held) begin
      held_half <= taken_data[h*64 +: 64];
    end

    always_ff @(posedge gclk_forward) begin
      if (forward) begin
        forward_half <= held_data[h*64 +: 64];
      end
    end

    assign taken_data[h*64 +: 64] = capture_half;
    assign held_data[h*64 +: 64] = held_half;
    assign pf_wdata[h*64 +: 64] = forward_half;
  end

  // A beat taken in this cycle and one taken in the next must both find a
  // free held or output register by the time they leave the capture
  // register, whatever the ring does, because rready is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= beats_due_next != '0
                   && 2'(held_valid_next) + 2'(pf_wvalid_next) + 2'(m_axi_rready) <= 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_read_error <= 1'b0;
    end else begin
      evt_read_error <= taken && taken_resp != 2'b00;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && taken && !discard && !rd_abort && held_valid && !forward) begin
      $error("read data overruns the held register");
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy <= 1'b0;
    end else begin
      rd_busy <= waiting_next
              || issuing_next
              || issue
              || m_axi_arvalid
              || beats_due_next != '0
              || held_valid_next
              || pf_wvalid_next;
    end
  end

endmodule
