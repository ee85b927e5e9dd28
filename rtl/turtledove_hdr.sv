module turtledove_hdr #(
  parameter int LANES = 2,
  parameter int MAX_WIDTH = 1920,
  parameter int MAX_HEIGHT = 1080,
  parameter int READ_WORDS_IN_FLIGHT = 64,
  parameter int READ_BURSTS_IN_FLIGHT = 8
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [47:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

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

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Counts are sized by the largest value that they hold, not by the address
  // that they feed. A row of MAX_WIDTH pixels can fill the row cache exactly,
  // so a word count is one bit wider than the row-cache address, and the row
  // counters run one past the flush row.
  localparam int WIDTH_BITS = $clog2(MAX_WIDTH + 1);
  localparam int ROW_BITS = $clog2(MAX_HEIGHT + 2);
  localparam int BEAT_BITS = $clog2(MAX_WIDTH / 2);
  localparam int WORD_BITS = $clog2(MAX_WIDTH / 4 + 1);
  localparam int ADDRESS_BITS = $clog2(MAX_WIDTH / 4);

  logic pix_rst_n_sync;
  logic cfg_rst_n_sync;

  // register path
  logic        xfer_req;
  logic        xfer_we;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  logic        bank_copy;
  logic        active_run;
  logic        active_enable;
  logic [WIDTH_BITS-1:0] frame_width;
  logic [ROW_BITS-1:0]   frame_height;
  logic [15:0] exposure;
  logic [12:0] sat_threshold;
  logic [31:0] acc_base;
  logic [31:0] row_stride;

  logic [LANES*5-1:0]  noise_index;
  logic [LANES*16-1:0] noise_base;
  logic [LANES*16-1:0] noise_slope;
  logic [LANES*6-1:0]  alpha_index;
  logic [LANES*10-1:0] alpha_value;

  logic evt_drop_disabled;
  logic evt_drop_range;
  logic evt_frame_error;
  logic evt_read_error;
  logic evt_write_error;
  logic frame_busy;

  // DRAM engines
  logic         rd_start;
  logic         rd_abort;
  logic         rd_busy;
  logic         wr_start;
  logic         write_idle;
  logic         pf_wvalid;
  logic [127:0] pf_wdata;
  logic         pf_wready;
  logic         pf_release;
  logic         wb_valid;
  logic [127:0] wb_data;
  logic [4:0]   wb_free;

  // input and frame control
  logic         head_valid;
  logic         head_user;
  logic [23:0]  pixel_pair;
  logic         slot_enable;
  logic         slot_valid;
  logic         slot_real;
  logic         slot_first;
  logic         slot_odd;
  logic         slot_top;
  logic [ROW_BITS-1:0] row_index;
  logic         blend_valid;
  logic [12:1]  valid_stages;
  logic [6:1]   real_stages;
  logic         blend_user;
  logic         blend_last;
  logic         blend_odd;
  logic         completion_pending;
  logic         reserve_out;
  logic         reserve_wb;
  logic         frame_input_done;
  logic         flush_done;
  logic         fault;
  logic         fault_hold;
  logic         stray_drop;

  logic         frame_start;
  logic         mode_run;
  logic         mode_flush;
  logic         mode_between;
  logic         flush_next;
  logic         hold_input;
  logic         drop_head;
  logic         abort;
  logic         abort_halt;
  logic         out_room;
  logic         wb_room;
  logic         pipeline_empty;
  logic         cache_idle;

  // row caches and lanes
  logic                first_row_ready;
  logic                word_ready;
  logic [LANES*24-1:0] code_acc;
  logic [LANES*4-1:0]  code_row;
  logic [LANES*4-1:0]  code_prev;
  logic [LANES*12-1:0] blend_pixel;
  logic [LANES*32-1:0] blend_word;
  logic [LANES*4-1:0]  lane_code;
  logic [LANES-1:0]    lane_code_valid;
  logic [LANES*4-1:0]  motion_bin;
  logic [LANES*32-1:0] lane_word;
  logic [LANES-1:0]    lane_word_valid;

  // output
  logic         out_valid;
  logic [47:0]  out_data;
  logic         out_user;
  logic         out_last;
  logic         out_taken;

  // counts taken from the active frame size
  logic [BEAT_BITS-1:0] last_beat_index;
  logic [ROW_BITS-1:0]  last_row_index;
  logic [WORD_BITS-1:0] row_words;

  assign last_beat_index = BEAT_BITS'((frame_width >> 1) - 1'b1);
  assign last_row_index = frame_height - 1'b1;
  assign row_words = WORD_BITS'(frame_width >> 2);

  // scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  hdr_reset_sync u_reset_pix (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n_sync)
  );

  hdr_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  hdr_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n_sync),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  hdr_reg_file #(
    .LANES      (LANES),
    .MAX_WIDTH  (MAX_WIDTH),
    .MAX_HEIGHT (MAX_HEIGHT),
    .WIDTH_BITS (WIDTH_BITS),
    .ROW_BITS   (ROW_BITS)
  ) u_reg_file (
    .clk               (pix_clk),
    .rst_n             (pix_rst_n_sync),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .bank_copy         (bank_copy),
    .active_run        (active_run),
    .active_enable     (active_enable),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .exposure          (exposure),
    .sat_threshold     (sat_threshold),
    .acc_base          (acc_base),
    .row_stride        (row_stride),
    .noise_index       (noise_index),
    .noise_base        (noise_base),
    .noise_slope       (noise_slope),
    .alpha_index       (alpha_index),
    .alpha_value       (alpha_value),
    .evt_drop_disabled (evt_drop_disabled),
    .evt_drop_range    (evt_drop_range),
    .evt_frame_error   (evt_frame_error),
    .evt_read_error    (evt_read_error),
    .evt_write_error   (evt_write_error),
    .frame_busy        (frame_busy)
  );

  hdr_input_stage #(
    .ROW_BITS  (ROW_BITS),
    .BEAT_BITS (BEAT_BITS)
  ) u_input (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n_sync),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .last_beat_index    (last_beat_index),
    .last_row_index     (last_row_index),
    .frame_start        (frame_start),
    .mode_run           (mode_run),
    .mode_flush         (mode_flush),
    .mode_between       (mode_between),
    .flush_next         (flush_next),
    .hold_input         (hold_input),
    .drop_head          (drop_head),
    .first_row_ready    (first_row_ready),
    .word_ready         (word_ready),
    .out_room           (out_room),
    .wb_room            (wb_room),
    .head_valid         (head_valid),
    .head_user          (head_user),
    .pixel_pair         (pixel_pair),
    .slot_enable        (slot_enable),
    .slot_valid         (slot_valid),
    .slot_real          (slot_real),
    .slot_first         (slot_first),
    .slot_odd           (slot_odd),
    .slot_top           (slot_top),
    .row_index          (row_index),
    .blend_valid        (blend_valid),
    .blend_user         (blend_user),
    .blend_last         (blend_last),
    .blend_odd          (blend_odd),
    .completion_pending (completion_pending),
    .reserve_out        (reserve_out),
    .reserve_wb         (reserve_wb),
    .frame_input_done   (frame_input_done),
    .flush_done         (flush_done),
    .fault              (fault),
    .fault_hold         (fault_hold),
    .stray_drop         (stray_drop)
  );

  hdr_frame_control #(
    .ROW_BITS (ROW_BITS)
  ) u_control (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n_sync),
    .head_valid         (head_valid),
    .head_user          (head_user),
    .stray_drop         (stray_drop),
    .fault              (fault),
    .fault_hold         (fault_hold),
    .row_index          (row_index),
    .frame_input_done   (frame_input_done),
    .flush_done         (flush_done),
    .reserve_out        (reserve_out),
    .reserve_wb         (reserve_wb),
    .completion_pending (completion_pending),
    .active_run         (active_run),
    .active_enable      (active_enable),
    .bank_copy          (bank_copy),
    .frame_start        (frame_start),
    .mode_run           (mode_run),
    .mode_flush         (mode_flush),
    .mode_between       (mode_between),
    .flush_next         (flush_next),
    .hold_input         (hold_input),
    .drop_head          (drop_head),
    .abort              (abort),
    .abort_halt         (abort_halt),
    .rd_start           (rd_start),
    .rd_abort           (rd_abort),
    .rd_busy            (rd_busy),
    .wr_start           (wr_start),
    .write_idle         (write_idle),
    .pipeline_empty     (pipeline_empty),
    .cache_idle         (cache_idle),
    .out_taken          (out_taken),
    .wb_push            (wb_valid),
    .wb_free            (wb_free),
    .out_room           (out_room),
    .wb_room            (wb_room),
    .evt_drop_disabled  (evt_drop_disabled),
    .evt_drop_range     (evt_drop_range),
    .evt_frame_error    (evt_frame_error),
    .frame_busy         (frame_busy)
  );

  hdr_row_cache #(
    .LANES        (LANES),
    .ROW_BITS     (ROW_BITS),
    .WORD_BITS    (WORD_BITS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_row_cache (
    .clk             (pix_clk),
    .rst_n           (pix_rst_n_sync),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .row_words       (row_words),
    .frame_height    (frame_height),
    .abort           (abort),
    .abort_halt      (abort_halt),
    .abort_row       (row_index),
    .slot_enable     (slot_enable),
    .slot_valid      (slot_valid),
    .slot_real       (slot_real),
    .real_stages     (real_stages),
    .slot_odd        (slot_odd),
    .pixel_pair      (pixel_pair),
    .lane_code       (lane_code),
    .pf_wvalid       (pf_wvalid),
    .pf_wdata        (pf_wdata),
    .pf_wready       (pf_wready),
    .pf_release      (pf_release),
    .first_row_ready (first_row_ready),
    .word_ready      (word_ready),
    .code_acc        (code_acc),
    .code_row        (code_row),
    .code_prev       (code_prev),
    .blend_pixel     (blend_pixel),
    .blend_word      (blend_word),
    .cache_idle      (cache_idle)
  );

  hdr_motion_window #(
    .LANES (LANES)
  ) u_window (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n_sync),
    .scan_en     (scan_en),
    .slot_enable (slot_enable),
    .slot_valid  (slot_valid),
    .slot_real   (slot_real),
    .slot_first  (slot_first),
    .slot_top    (slot_top),
    .code_row    (code_row),
    .code_prev   (code_prev),
    .blend_stages (valid_stages[6:1]),
    .blend_last  (blend_last),
    .lane_code   (lane_code),
    .motion_bin  (motion_bin),
    .real_stages (real_stages)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    hdr_code_lane u_code (
      .clk         (pix_clk),
      .rst_n       (pix_rst_n_sync),
      .scan_en     (scan_en),
      .in_valid    (slot_real),
      .stage_valid (real_stages),
      .in_pixel    (pixel_pair[i*12 +: 12]),
      .in_acc      (code_acc[i*24 +: 24]),
      .exposure    (exposure),
      .noise_index (noise_index[i*5 +: 5]),
      .noise_base  (noise_base[i*16 +: 16]),
      .noise_slope (noise_slope[i*16 +: 16]),
      .out_valid   (lane_code_valid[i]),
      .out_code    (lane_code[i*4 +: 4])
    );

    hdr_blend_lane u_blend (
      .clk           (pix_clk),
      .rst_n         (pix_rst_n_sync),
      .scan_en       (scan_en),
      .in_valid      (blend_valid),
      .stage_valid   (valid_stages),
      .in_pixel      (blend_pixel[i*12 +: 12]),
      .in_acc_word   (blend_word[i*32 +: 32]),
      .exposure      (exposure),
      .sat_threshold (sat_threshold),
      .in_motion_bin (motion_bin[i*4 +: 4]),
      .alpha_index   (alpha_index[i*6 +: 6]),
      .alpha_value   (alpha_value[i*10 +: 10]),
      .out_valid     (lane_word_valid[i]),
      .out_word      (lane_word[i*32 +: 32])
    );
  end

  hdr_core_result #(
    .LANES (LANES)
  ) u_result (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n_sync),
    .scan_en        (scan_en),
    .blend_valid    (blend_valid),
    .blend_user     (blend_user),
    .blend_last     (blend_last),
    .blend_odd      (blend_odd),
    .lane_word      (lane_word),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_user       (out_user),
    .out_last       (out_last),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .pipeline_empty (pipeline_empty),
    .valid_stages   (valid_stages)
  );

  hdr_output_stage #(
    .DEPTH (24)
  ) u_output (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n_sync),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_user       (out_user),
    .in_last       (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .out_taken     (out_taken)
  );

  hdr_dram_reader #(
    .WIDTH_BITS   (WIDTH_BITS),
    .ROW_BITS     (ROW_BITS),
    .WORD_BITS    (WORD_BITS),
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_WORDS   (READ_WORDS_IN_FLIGHT),
    .READ_BURSTS  (READ_BURSTS_IN_FLIGHT)
  ) u_reader (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n_sync),
    .scan_en        (scan_en),
    .rd_start       (rd_start),
    .rd_abort       (rd_abort),
    .acc_base       (acc_base),
    .row_stride     (row_stride),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .write_idle     (write_idle),
    .rd_busy        (rd_busy),
    .pf_wvalid      (pf_wvalid),
    .pf_wdata       (pf_wdata),
    .pf_wready      (pf_wready),
    .pf_release     (pf_release),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .evt_read_error (evt_read_error)
  );

  hdr_dram_writer #(
    .WIDTH_BITS (WIDTH_BITS),
    .WORD_BITS  (WORD_BITS)
  ) u_writer (
    .clk             (pix_clk),
    .rst_n           (pix_rst_n_sync),
    .scan_en         (scan_en),
    .wr_start        (wr_start),
    .acc_base        (acc_base),
    .row_stride      (row_stride),
    .frame_width     (frame_width),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_free         (wb_free),
    .write_idle      (write_idle),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .evt_write_error (evt_write_error)
  );

endmodule
