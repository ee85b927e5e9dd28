module hdr_dram_writer #(
  parameter int WIDTH_BITS = 11,
  parameter int WORD_BITS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_start,
  input  logic [31:0]  acc_base,
  input  logic [31:0]  row_stride,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0] frame_width,
  /* verilator lint_on UNUSEDSIGNAL */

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

  localparam int DEPTH = 16;
  localparam int BURST_WORDS = 4;
  localparam int MAX_BURSTS = 32;

  logic [DEPTH-1:0] write_slot;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic [127:0]     entry [DEPTH];

  logic [WORD_BITS-1:0] row_words;
  logic [WORD_BITS-1:0] aw_words_left;
  logic [31:0]      aw_row_addr;
  logic [31:0]      aw_addr;
  logic [4:0]       unassigned;
  logic [2:0]       burst_len;
  logic             row_end;
  logic [31:0]      next_row_addr;
  logic             aw_issue_allowed;
  logic             aw_issue;
  logic [4:0]       unassigned_next;
  logic             gclk_row;
  logic             gclk_burst;
  logic             gclk_address;

  logic [4:0]       w_credit;
  logic [WORD_BITS-1:0] w_left;
  logic [1:0]       w_phase;
  logic             w_pending;
  logic             w_load;
  logic             w_armed;
  logic             gclk_fifo;
  logic             gclk_slot;

  logic             b_done;
  logic [1:0]       b_resp;
  logic [5:0]       bursts_due;

  // values of the cycle without and with a data load
  (* keep *) logic [4:0] count_kept;
  (* keep *) logic [4:0] count_loaded;
  (* keep *) logic [4:0] free_kept;
  (* keep *) logic [4:0] free_loaded;
  (* keep *) logic [4:0] w_credit_kept;
  (* keep *) logic [4:0] w_credit_loaded;
  (* keep *) logic [3:0] read_pointer_step;
  (* keep *) logic [WORD_BITS-1:0] w_left_step;
  (* keep *) logic [1:0] w_phase_step;
  (* keep *) logic       wlast_step;
  logic [4:0]       count_next;
  logic [4:0]       w_credit_next;
  logic [5:0]       bursts_due_next;
  logic             awvalid_next;
  logic             wvalid_next;

  assign row_words = WORD_BITS'(frame_width >> 2);

  // write-back FIFO, each entry gated by its own write
  // entries in halves of 64 flops, one gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        gclk_entry;
      logic [63:0] value;

      hdr_clock_gate u_gate (
        .clk(clk),
        .enable(wb_valid && write_slot[i]),
        .scan_en(scan_en),
        .gclk(gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        value <= wb_data[h*64 +: 64];
      end

      assign entry[i][h*64 +: 64] = value;
    end
  end

  // Every register that a data load changes has its next value formed both
  // ways from flops, kept through synthesis, and the load, which
  // m_axi_wready decides, only selects between them.
  assign count_kept = count + 5'(wb_valid);
  assign count_loaded = count_kept - 5'd1;
  assign count_next = w_load ? count_loaded : count_kept;
  assign free_kept = 5'(DEPTH) - count_kept;
  assign free_loaded = 5'(DEPTH) - count_loaded;
  assign read_pointer_step = read_pointer + 4'd1;

  // FIFO pointers and the data-channel counters change only on a push, a
  // data load or the frame start, and w_armed covers every data load. The
  // gate also opens in reset, as the slot gate below does: a simulation that
  // starts with the synchronized reset already low clears the entry count
  // only on a clock edge, and a count left over from power-up keeps
  // write_idle low, so that no frame ever starts.
  hdr_clock_gate u_gate_fifo (
    .clk(clk),
    .enable(wr_start || wb_valid || w_armed || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk_fifo)
  );

  // The slot gate also opens in reset, because a simulation can start with
  // the synchronized reset already low, and the one-hot slot then takes its
  // reset value only on a clock edge.
  hdr_clock_gate u_gate_slot (
    .clk(clk),
    .enable(wb_valid || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk_slot)
  );

  always_ff @(posedge gclk_slot or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge gclk_fifo or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
      wb_free <= 5'(DEPTH);
    end else begin
      if (w_load) begin
        read_pointer <= read_pointer_step;
      end
      count <= count_next;
      wb_free <= w_load ? free_loaded : free_kept;
    end
  end

  // write address channel, a burst once all its words are buffered
  assign burst_len = aw_words_left >= WORD_BITS'(BURST_WORDS) ? 3'(BURST_WORDS) : aw_words_left[2:0];
  assign row_end = aw_words_left == WORD_BITS'(burst_len);
  assign next_row_addr = aw_row_addr + row_stride;

  assign aw_issue_allowed = burst_len != 3'd0
                         && unassigned >= 5'(burst_len)
                         && bursts_due < 6'(MAX_BURSTS);
  // A burst is issued only into an empty address register, so that
  // m_axi_awready drives nothing but the valid flop.
  assign aw_issue = aw_issue_allowed && !m_axi_awvalid;

  assign awvalid_next = aw_issue || (m_axi_awvalid && !m_axi_awready);

  assign unassigned_next = unassigned + 5'(wb_valid) - (aw_issue ? 5'(burst_len) : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unassigned <= '0;
      m_axi_awvalid <= 1'b0;
    end else begin
      unassigned <= unassigned_next;
      m_axi_awvalid <= awvalid_next;
    end
  end

  hdr_clock_gate u_gate_row (
    .clk(clk),
    .enable(wr_start || aw_issue_allowed),
    .scan_en(scan_en),
    .gclk(gclk_row)
  );

  hdr_clock_gate u_gate_burst (
    .clk(clk),
    .enable(wr_start || aw_issue_allowed),
    .scan_en(scan_en),
    .gclk(gclk_burst)
  );

  always_ff @(posedge gclk_row or negedge rst_n) begin
    if (!rst_n) begin
      aw_words_left <= '0;
      aw_row_addr <= '0;
    end else if (wr_start) begin
      aw_words_left <= row_words;
      aw_row_addr <= acc_base;
    end else if (aw_issue) begin
      if (row_end) begin
        aw_words_left <= row_words;
        aw_row_addr <= next_row_addr;
      end else begin
        aw_words_left <= aw_words_left - WORD_BITS'(BURST_WORDS);
      end
    end
  end

  always_ff @(posedge gclk_burst or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr <= '0;
    end else if (wr_start) begin
      aw_addr <= acc_base;
    end else if (aw_issue) begin
      if (row_end) begin
        aw_addr <= next_row_addr;
      end else begin
        aw_addr <= aw_addr + 32'(BURST_WORDS * 16);
      end
    end
  end

  hdr_clock_gate u_gate_address (
    .clk(clk),
    .enable(aw_issue_allowed),
    .scan_en(scan_en),
    .gclk(gclk_address)
  );

  always_ff @(posedge gclk_address or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
    end else if (aw_issue) begin
      m_axi_awaddr <= aw_addr;
      m_axi_awlen <= 8'(burst_len - 3'd1);
    end
  end

  // write data channel, in order behind the issued addresses
  assign wlast_step = w_left == WORD_BITS'(1) || w_phase == 2'd3;
  assign w_left_step = w_left == WORD_BITS'(1) ? row_words : w_left - 1'b1;
  assign w_phase_step = w_left == WORD_BITS'(1) ? 2'd0 : w_phase + 2'd1;
  assign w_pending = w_credit != 5'd0;
  assign w_load = w_pending && (!m_axi_wvalid || m_axi_wready);
  assign w_credit_kept = w_credit + (aw_issue ? 5'(burst_len) : 5'd0);
  assign w_credit_loaded = w_credit_kept - 5'd1;
  assign w_credit_next = w_load ? w_credit_loaded : w_credit_kept;
  assign wvalid_next = m_axi_wready ? w_pending : (m_axi_wvalid || w_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_credit <= '0;
      w_armed <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      w_credit <= w_credit_next;
      w_armed <= w_load ? w_credit_loaded != 5'd0 : w_credit_kept != 5'd0;
      m_axi_wvalid <= wvalid_next;
    end
  end

  always_ff @(posedge gclk_fifo or negedge rst_n) begin
    if (!rst_n) begin
      w_left <= '0;
      w_phase <= '0;
      m_axi_wlast <= 1'b0;
    end else begin
      if (wr_start) begin
        w_left <= row_words;
        w_phase <= '0;
      end else if (w_load) begin
        m_axi_wlast <= wlast_step;
        w_left <= w_left_step;
        w_phase <= w_phase_step;
      end
    end
  end

  // The data register is gated by a flop that is high whenever a load can
  // happen, and the exact load goes through its enable.
  for (genvar h = 0; h < 2; h++) begin : gen_wdata
    logic        gclk_w;
    logic [63:0] data_half;

    hdr_clock_gate u_gate_w (
      .clk(clk),
      .enable(w_armed),
      .scan_en(scan_en),
      .gclk(gclk_w)
    );

    always_ff @(posedge gclk_w) begin
      if (w_load) begin
        data_half <= entry[read_pointer][h*64 +: 64];
      end
    end

    assign m_axi_wdata[h*64 +: 64] = data_half;
  end

  // write responses, the error flagged a cycle after the response
  assign bursts_due_next = bursts_due + 6'(aw_issue) - 6'(b_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      b_done <= 1'b0;
      evt_write_error <= 1'b0;
      bursts_due <= '0;
    end else begin
      m_axi_bready <= 1'b1;
      b_done <= m_axi_bvalid && m_axi_bready;
      evt_write_error <= b_done && b_resp != 2'b00;
      bursts_due <= bursts_due_next;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_bresp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_idle <= 1'b1;
    end else begin
      write_idle <= count == 5'd0
                 && !wb_valid
                 && !m_axi_awvalid
                 && !w_pending
                 && !m_axi_wvalid
                 && bursts_due_next == 6'd0;
    end
  end

endmodule
