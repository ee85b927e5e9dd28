module hdr_reg_file #(
  parameter int LANES = 2,
  parameter int MAX_WIDTH = 1920,
  parameter int MAX_HEIGHT = 1080,
  parameter int WIDTH_BITS = 11,
  parameter int ROW_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  xfer_req,
  input  logic                  xfer_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           xfer_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           xfer_wdata,
  output logic                  xfer_ack,
  output logic [31:0]           xfer_rdata,

  input  logic                  bank_copy,
  output logic                  active_run,
  output logic                  active_enable,
  output logic [WIDTH_BITS-1:0] frame_width,
  output logic [ROW_BITS-1:0]   frame_height,
  output logic [15:0]           exposure,
  output logic [12:0]           sat_threshold,
  output logic [31:0]           acc_base,
  output logic [31:0]           row_stride,

  input  logic [LANES*5-1:0]    noise_index,
  output logic [LANES*16-1:0]   noise_base,
  output logic [LANES*16-1:0]   noise_slope,
  input  logic [LANES*6-1:0]    alpha_index,
  output logic [LANES*10-1:0]   alpha_value,

  input  logic                  evt_drop_disabled,
  input  logic                  evt_drop_range,
  input  logic                  evt_frame_error,
  input  logic                  evt_read_error,
  input  logic                  evt_write_error,
  input  logic                  frame_busy
);

  localparam int NOISE_WORDS = 32;
  localparam int ALPHA_WORDS = 64;
  localparam int NOISE_PER_GATE = 2;
  localparam int ALPHA_PER_GATE = 6;
  localparam int NOISE_GATES = NOISE_WORDS / NOISE_PER_GATE;
  localparam int ALPHA_GATES = (ALPHA_WORDS + ALPHA_PER_GATE - 1) / ALPHA_PER_GATE;

  // word addresses of the settings
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_FRAME_SIZE = 10'h002;
  localparam logic [9:0] WORD_EXPOSURE = 10'h003;
  localparam logic [9:0] WORD_SAT_THRESHOLD = 10'h004;
  localparam logic [9:0] WORD_ACC_BASE = 10'h005;
  localparam logic [9:0] WORD_ROW_STRIDE = 10'h006;

  logic       req_seen;
  logic       perform;
  logic [9:0] word;
  logic       noise_hit;
  logic       alpha_hit;
  logic [4:0] noise_sel;
  logic [5:0] alpha_sel;

  // write strobes, one cycle after the access
  logic                   control_write;
  logic                   status_write;
  logic                   frame_size_write;
  logic                   exposure_write;
  logic                   sat_threshold_write;
  logic                   acc_base_write;
  logic                   row_stride_write;
  logic [NOISE_WORDS-1:0] noise_write;
  logic [ALPHA_WORDS-1:0] alpha_write;
  logic                   write_strobed;
  logic                   gclk_strobe;
  logic                   gclk_table_strobe;
  logic                   gclk_read_data;

  // pending bank
  logic        pending_enable;
  logic        commit;
  logic [WIDTH_BITS-1:0] pending_width;
  logic [ROW_BITS-1:0]   pending_height;
  logic [15:0] pending_exposure;
  logic [12:0] pending_sat_threshold;
  logic [31:0] pending_acc_base;
  logic [31:0] pending_row_stride;
  logic [31:0] pending_noise [NOISE_WORDS];
  logic [9:0]  pending_alpha [ALPHA_WORDS];

  // active tables
  logic [31:0] active_noise [NOISE_WORDS];
  logic [9:0]  active_alpha [ALPHA_WORDS];

  logic [4:0]  status;
  logic [4:0]  events;
  logic        copy;
  logic        pending_in_range;
  logic [31:0] read_value;

  // request synchronizer and handshake
  hdr_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(req_seen)
  );

  assign perform = req_seen && !xfer_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (perform) begin
      xfer_ack <= 1'b1;
    end else if (!req_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  // address decode
  assign word = xfer_addr[11:2];
  assign noise_hit = xfer_addr[11:7] == 5'b00010;
  assign alpha_hit = xfer_addr[11:8] == 4'b0010;
  assign noise_sel = xfer_addr[6:2];
  assign alpha_sel = xfer_addr[7:2];

  // The strobes change only in the cycle of an access and the cycle after a
  // write, so their clock runs only then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobed <= 1'b0;
    end else begin
      write_strobed <= perform && xfer_we;
    end
  end

  hdr_clock_gate u_gate_strobe (
    .clk(clk),
    .enable(perform || write_strobed),
    .scan_en(scan_en),
    .gclk(gclk_strobe)
  );

  hdr_clock_gate u_gate_table_strobe (
    .clk(clk),
    .enable(perform || write_strobed),
    .scan_en(scan_en),
    .gclk(gclk_table_strobe)
  );

  always_ff @(posedge gclk_strobe or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      status_write <= 1'b0;
      frame_size_write <= 1'b0;
      exposure_write <= 1'b0;
      sat_threshold_write <= 1'b0;
      acc_base_write <= 1'b0;
      row_stride_write <= 1'b0;
      noise_write <= '0;
    end else begin
      control_write <= perform && xfer_we && word == WORD_CONTROL;
      status_write <= perform && xfer_we && word == WORD_STATUS;
      frame_size_write <= perform && xfer_we && word == WORD_FRAME_SIZE;
      exposure_write <= perform && xfer_we && word == WORD_EXPOSURE;
      sat_threshold_write <= perform && xfer_we && word == WORD_SAT_THRESHOLD;
      acc_base_write <= perform && xfer_we && word == WORD_ACC_BASE;
      row_stride_write <= perform && xfer_we && word == WORD_ROW_STRIDE;
      for (int i = 0; i < NOISE_WORDS; i++) begin
        noise_write[i] <= perform && xfer_we && noise_hit && noise_sel == i[4:0];
      end
    end
  end

  always_ff @(posedge gclk_table_strobe or negedge rst_n) begin
    if (!rst_n) begin
      alpha_write <= '0;
    end else begin
      for (int i = 0; i < ALPHA_WORDS; i++) begin
        alpha_write[i] <= perform && xfer_we && alpha_hit && alpha_sel == i[5:0];
      end
    end
  end

  // read of the pending bank
  always_comb begin
    read_value = '0;
    if (noise_hit) begin
      read_value = pending_noise[noise_sel];
    end else if (alpha_hit) begin
      read_value[9:0] = pending_alpha[alpha_sel];
    end else begin
      case (word)
        WORD_CONTROL: read_value[1:0] = {commit, pending_enable};
        WORD_STATUS: read_value[9:0] = {frame_busy, active_run, 3'b000, status};
        WORD_FRAME_SIZE: begin
          read_value[WIDTH_BITS-1:0] = pending_width;
          read_value[16 +: ROW_BITS] = pending_height;
        end
        WORD_EXPOSURE: read_value[15:0] = pending_exposure;
        WORD_SAT_THRESHOLD: read_value[12:0] = pending_sat_threshold;
        WORD_ACC_BASE: read_value = pending_acc_base;
        WORD_ROW_STRIDE: read_value = pending_row_stride;
        default: read_value = '0;
      endcase
    end
  end

  // The read data has no reset, so a read performed just before a pixel
  // reset still returns its value to the configuration side.
  hdr_clock_gate u_gate_read_data (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gclk(gclk_read_data)
  );

  always_ff @(posedge gclk_read_data) begin
    if (perform && !xfer_we) begin
      xfer_rdata <= read_value;
    end
  end

  // control and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enable <= 1'b0;
      commit <= 1'b0;
    end else begin
      if (control_write) begin
        pending_enable <= xfer_wdata[0];
      end

      if (control_write && xfer_wdata[1]) begin
        commit <= 1'b1;
      end else if (bank_copy) begin
        commit <= 1'b0;
      end
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  assign events = {evt_write_error, evt_read_error, evt_frame_error, evt_drop_range, evt_drop_disabled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_write) begin
      status <= events | (status & ~xfer_wdata[4:0]);
    end else begin
      status <= events | status;
    end
  end

  // pending settings
  logic gclk_frame_size;
  logic gclk_exposure;
  logic gclk_sat_threshold;
  logic gclk_acc_base;
  logic gclk_row_stride;

  hdr_clock_gate u_gate_frame_size (
    .clk(clk),
    .enable(frame_size_write),
    .scan_en(scan_en),
    .gclk(gclk_frame_size)
  );

  hdr_clock_gate u_gate_exposure (
    .clk(clk),
    .enable(exposure_write),
    .scan_en(scan_en),
    .gclk(gclk_exposure)
  );

  hdr_clock_gate u_gate_sat_threshold (
    .clk(clk),
    .enable(sat_threshold_write),
    .scan_en(scan_en),
    .gclk(gclk_sat_threshold)
  );

  hdr_clock_gate u_gate_acc_base (
    .clk(clk),
    .enable(acc_base_write),
    .scan_en(scan_en),
    .gclk(gclk_acc_base)
  );

  hdr_clock_gate u_gate_row_stride (
    .clk(clk),
    .enable(row_stride_write),
    .scan_en(scan_en),
    .gclk(gclk_row_stride)
  );

  always_ff @(posedge gclk_frame_size or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= '0;
      pending_height <= '0;
    end else begin
      pending_width <= xfer_wdata[WIDTH_BITS-1:0];
      pending_height <= xfer_wdata[16 +: ROW_BITS];
    end
  end

  always_ff @(posedge gclk_exposure or negedge rst_n) begin
    if (!rst_n) begin
      pending_exposure <= '0;
    end else begin
      pending_exposure <= xfer_wdata[15:0];
    end
  end

  always_ff @(posedge gclk_sat_threshold or negedge rst_n) begin
    if (!rst_n) begin
      pending_sat_threshold <= '0;
    end else begin
      pending_sat_threshold <= xfer_wdata[12:0];
    end
  end

  always_ff @(posedge gclk_acc_base or negedge rst_n) begin
    if (!rst_n) begin
      pending_acc_base <= '0;
    end else begin
      pending_acc_base <= xfer_wdata;
    end
  end

  always_ff @(posedge gclk_row_stride or negedge rst_n) begin
    if (!rst_n) begin
      pending_row_stride <= '0;
    end else begin
      pending_row_stride <= xfer_wdata;
    end
  end

  // pending tables, one gate a word
  for (genvar i = 0; i < NOISE_WORDS; i++) begin : g_pending_noise
    logic        gclk_word;
    logic [31:0] value;

    hdr_clock_gate u_gate (
      .clk(clk),
      .enable(noise_write[i]),
      .scan_en(scan_en),
      .gclk(gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= xfer_wdata;
      end
    end

    assign pending_noise[i] = value;
  end

  for (genvar i = 0; i < ALPHA_WORDS; i++) begin : g_pending_alpha
    logic       gclk_word;
    logic [9:0] value;

    hdr_clock_gate u_gate (
      .clk(clk),
      .enable(alpha_write[i]),
      .scan_en(scan_en),
      .gclk(gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= xfer_wdata[9:0];
      end
    end

    assign pending_alpha[i] = value;
  end

  // range of the pending settings
  assign pending_in_range = pending_width[1:0] == 2'b00
                         && pending_width >= WIDTH_BITS'(64)
                         && pending_width <= WIDTH_BITS'(MAX_WIDTH)
                         && pending_height >= ROW_BITS'(2)
                         && pending_height <= ROW_BITS'(MAX_HEIGHT)
                         && pending_acc_base[7:0] == 8'h00
                         && pending_row_stride[7:0] == 8'h00
                         && pending_row_stride >= 32'({pending_width, 2'b00});

  // The copy gates take the AND of two flops (the copy pulse and COMMIT),
  // so the active bank loads the pending values as they stood before a
  // write that lands at the same edge.
  assign copy = bank_copy && commit;

  // active settings
  logic gclk_active_frame;
  logic gclk_active_address;

  hdr_clock_gate u_gate_active_frame (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gclk(gclk_active_frame)
  );

  hdr_clock_gate u_gate_active_address (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gclk(gclk_active_address)
  );

  always_ff @(posedge gclk_active_frame or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
      active_run <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
      exposure <= '0;
      sat_threshold <= '0;
    end else begin
      active_enable <= pending_enable;
      active_run <= pending_enable && pending_in_range;
      frame_width <= pending_width;
      frame_height <= pending_height;
      exposure <= pending_exposure;
      sat_threshold <= pending_sat_threshold;
    end
  end

  always_ff @(posedge gclk_active_address or negedge rst_n) begin
    if (!rst_n) begin
      acc_base <= '0;
      row_stride <= '0;
    end else begin
      acc_base <= pending_acc_base;
      row_stride <= pending_row_stride;
    end
  end

  // active tables, several words a gate
  for (genvar g = 0; g < NOISE_GATES; g++) begin : g_active_noise
    logic gclk_group;

    hdr_clock_gate u_gate (
      .clk(clk),
      .enable(copy),
      .scan_en(scan_en),
      .gclk(gclk_group)
    );

    for (genvar j = 0; j < NOISE_PER_GATE; j++) begin : g_word
      logic [31:0] value;

      always_ff @(posedge gclk_group or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= pending_noise[g*NOISE_PER_GATE+j];
        end
      end

      assign active_noise[g*NOISE_PER_GATE+j] = value;
    end
  end

  for (genvar g = 0; g < ALPHA_GATES; g++) begin : g_active_alpha
    localparam int FIRST = g * ALPHA_PER_GATE;
    localparam int COUNT = (ALPHA_WORDS - FIRST < ALPHA_PER_GATE) ? ALPHA_WORDS - FIRST : ALPHA_PER_GATE;
    logic gclk_group;

    hdr_clock_gate u_gate (
      .clk(clk),
      .enable(copy),
      .scan_en(scan_en),
      .gclk(gclk_group)
    );

    for (genvar j = 0; j < COUNT; j++) begin : g_word
      logic [9:0] value;

      always_ff @(posedge gclk_group or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= pending_alpha[FIRST+j];
        end
      end

      assign active_alpha[FIRST+j] = value;
    end
  end

  // table read ports
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign noise_base[l*16 +: 16] = active_noise[noise_index[l*5 +: 5]][15:0];
    assign noise_slope[l*16 +: 16] = active_noise[noise_index[l*5 +: 5]][31:16];
    assign alpha_value[l*10 +: 10] = active_alpha[alpha_index[l*6 +: 6]];
  end

endmodule
