module hdr_output_stage #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic        in_user,
  input  logic        in_last,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        out_taken
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [49:0] entry [ENTRIES];
  logic [ENTRIES-1:0] write_select;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;

  logic fifo_empty;
  logic output_free;
  logic load_head;
  logic bypass;
  logic push;
  logic [COUNT_WIDTH-1:0] count_next;
  logic occupied;
  logic gclk_data;
  logic gclk_select;

  assign fifo_empty = (count == '0);
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign load_head = output_free && !fifo_empty;
  assign bypass = output_free && fifo_empty && in_valid;
  assign push = in_valid && !bypass;
  assign out_taken = m_axis_tvalid && m_axis_tready;

  // queue entries
  // the tail entry takes every pushed beat, also one that goes straight to the
  // output register, so that its gate enable does not depend on m_axis_tready
  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic        entry_clk;
    logic [49:0] stored;

    hdr_clock_gate gate (
      .clk     (clk),
      .enable  (in_valid && write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_last, in_user, in_data};
    end

    assign entry[i] = stored;
  end

  // pointers and occupancy
  // The select gate also opens in reset, because a simulation can start with
  // the synchronized reset already low, and the one-hot select then takes its
  // reset value only on a clock edge.
  hdr_clock_gate gate_select (
    .clk     (clk),
    .enable  (push || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_select)
  );

  always_ff @(posedge gclk_select or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
    end else begin
      write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      count <= '0;
      occupied <= 1'b0;
    end else begin
      if (load_head) begin
        read_index <= (read_index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      occupied <= count_next != '0;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !load_head) begin
      count_next = count + 1'b1;
    end else if (load_head && !push) begin
      count_next = count - 1'b1;
    end
  end

  // output register
  // its exact load depends on m_axis_tready, which no flop knows a cycle
  // ahead, so it goes through an enable, and the data gate only covers every
  // cycle in which a load can happen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_head) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= entry[read_index][48];
      m_axis_tlast <= entry[read_index][49];
    end else if (bypass) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= in_user;
      m_axis_tlast <= in_last;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  hdr_clock_gate gate_data (
    .clk     (clk),
    .enable  (occupied || in_valid),
    .scan_en (scan_en),
    .gclk    (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    if (load_head) begin
      m_axis_tdata <= entry[read_index][47:0];
    end else if (bypass) begin
      m_axis_tdata <= in_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (push && !load_head && count == COUNT_WIDTH'(ENTRIES)) begin
      $error("output queue overflow");
    end
  end
`endif

endmodule
