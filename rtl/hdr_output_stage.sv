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
  logic next_valid;
  logic [49:0] next_beat;
  logic load;
  (* keep *) logic [COUNT_WIDTH-1:0] count_kept;
  (* keep *) logic [COUNT_WIDTH-1:0] count_loaded;
  (* keep *) logic [INDEX_WIDTH-1:0] read_index_step;
  logic occupied;
  logic gclk_data;
  logic gclk_select;

  // The beat that the output register takes next, and every count beside
  // it, come from flops and are kept through synthesis. m_axis_tready only
  // decides the load, so it drives enables and selects through one gate.
  assign fifo_empty = (count == '0);
  assign next_valid = !fifo_empty || in_valid;
  assign next_beat = fifo_empty ? {in_last, in_user, in_data} : entry[read_index];
  assign load = next_valid && (!m_axis_tvalid || m_axis_tready);

  // queue entries
  // every beat is written at the tail, also one that goes straight to the
  // output register, which then skips its entry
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
    .enable  (in_valid || !rst_n),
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

  assign count_kept = count + COUNT_WIDTH'(in_valid);
  assign count_loaded = count_kept - 1'b1;
  assign read_index_step = (read_index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : read_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      count <= '0;
      occupied <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      if (load) begin
        read_index <= read_index_step;
        count <= count_loaded;
        occupied <= count_loaded != '0;
      end else begin
        count <= count_kept;
        occupied <= count_kept != '0;
      end
      out_taken <= m_axis_tvalid && m_axis_tready;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= next_beat[48];
      m_axis_tlast <= next_beat[49];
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
    if (load) begin
      m_axis_tdata <= next_beat[47:0];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (in_valid && !load && count == COUNT_WIDTH'(ENTRIES)) begin
      $error("output queue overflow");
    end
  end
`endif

endmodule
