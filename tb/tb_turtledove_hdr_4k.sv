`timescale 1ns/1ps

module tb_4k;

  localparam int MAX_BEATS = 131072;
  localparam int MAX_OPS = 4096;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_IMAGE = 131072;
  localparam int MAX_REGIONS = 64;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 160.0;
  localparam int LATENCY_BOUND = 18;

  // vertical blanking of the derivative's formats at 120 MHz, one beat a cycle
  localparam int PIXEL_CLOCK_HZ = 120_000_000;
  localparam int BLANKING_3840_15 = PIXEL_CLOCK_HZ / 15 - 3840 * 2160 / 2;
  localparam int BLANKING_2688_30 = PIXEL_CLOCK_HZ / 30 - 2688 * 1520 / 2;
  localparam int BLANKING_CYCLES = BLANKING_2688_30 < BLANKING_3840_15 ? BLANKING_2688_30
                                                                       : BLANKING_3840_15;

  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RELEASE = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_PIX_RESET = 5;
  localparam int OP_CFG_RESET = 6;
  localparam int OP_BOTH_RESET = 7;
  localparam int OP_WAIT_NS = 8;
  localparam int OP_SWEEP_PIX = 9;
  localparam int OP_SWEEP_CFG = 10;
  localparam int OP_FIGURES = 11;
  localparam int OP_NO_AXI = 12;
  localparam int OP_READ_LATENCY = 13;
  localparam int OP_WINDOW_OPEN = 14;
  localparam int OP_WINDOW_CLOSE = 15;
  localparam int OP_SWEEP_CFG_READ = 16;
  localparam int OP_SWEEP_BOTH = 17;
  localparam int OP_WRITE_LATENCY = 18;

  localparam int POWER_UP_TOGETHER = 1;
  localparam int POWER_UP_PIX_FIRST = 2;
  localparam int POWER_UP_CFG_FIRST = 3;

  localparam int FLAG_AXI_STALLS = 0;
  localparam int FLAG_OUTPUT_STALLS = 1;
  localparam int FLAG_INPUT_GAPS = 2;
  localparam int FLAG_ERRORS = 4;
  localparam int FLAG_RANDOM_LATENCY = 5;

  localparam int FRAME_BOUND = 0;
  localparam int FRAME_FULL = 1;
  localparam int FRAME_PARTIAL = 2;
  localparam int FRAME_TRUNCATE = 3;

  // clocks and resets
  real pix_period_ns = 8.333;
  logic pix_clk = 0;
  logic cfg_clk = 0;
  logic pix_rst_n = 1;
  logic cfg_rst_n = 1;
  logic dram_rst_n;

  // ports
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 0;
  logic         s_axis_tlast = 0;
  logic [47:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  turtledove_hdr_4k dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  axi_dram_model u_dram (
    .clk     (pix_clk),
    .rst_n   (dram_rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  axi_burst_bounds u_bounds (
    .clk     (pix_clk),
    .rst_n   (dram_rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready)
  );

  // case data
  string test_name = "workload";
  int unsigned seed = 1;
  logic [31:0]  meta [0:31];
  logic [51:0]  beats [0:MAX_BEATS-1];
  logic [159:0] ops [0:MAX_OPS-1];
  logic [51:0]  expected [0:MAX_BEATS-1];
  logic [127:0] frames [0:MAX_FRAMES-1];
  logic [127:0] regions [0:MAX_REGIONS-1];
  logic [131:0] image [0:MAX_IMAGE-1];

  int beat_count;
  int op_count;
  int output_count;
  int frame_count;
  int flags;

  // run state
  int unsigned random_state = 32'h9E37_79B9;
  int unsigned errors = 0;
  longint cycle = 0;
  bit monitor_on = 0;
  int epoch = 0;
  int releases = 0;
  int holds = 0;
  int accepted = 0;
  longint accept_cycle [0:MAX_BEATS-1];
  longint offer_cycle [0:MAX_BEATS-1];
  realtime accept_time [0:MAX_BEATS-1];
  int out_index = 0;
  int frame_index = 0;
  int max_latency = 0;
  int latency_checked = 0;
  longint ready_low_cycle = -1;
  longint ack_cycle = -1;
  longint window_ack = -1;
  int window_margin = 0;
  realtime window_held = 0;
  int windows_checked = 0;
  bit finished = 0;
  bit trace = 0;
  real pix_reset_delay_ns = -1.0;
  int power_up_mode = 0;
  int outputs_compared = 0;
  realtime first_output_at = -1.0;
  int commits_acknowledged = 0;
  realtime first_commit_at = -1.0;
  event never;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_dram.errors + u_bounds.errors;
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (total == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
    // keep the caller from running on in the time step that $finish ends
    @(never);
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #3.7;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge pix_clk) cycle <= cycle + 1;

  // the DRAM shares the pixel reset, and waits for the end of the power-up
  // resets so that it never sees the pixel outputs of a random start state
  assign dram_rst_n = pix_rst_n && monitor_on;

  // case files
  initial begin
    string folder;
    int handle;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("pix_reset_delay_ns=%f", pix_reset_delay_ns));
    random_state = random_state ^ (seed * 32'h0101_0101) ^ 32'h5bd1_e995;
    if (random_state == 0)
      random_state = 1;
    folder = {"tests/cases/", test_name, "/"};
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0)
      abort({"cannot read the case ", folder});
    $fclose(handle);
    $readmemh({folder, "meta.hex"}, meta);
    beat_count = meta[0];
    op_count = meta[1];
    output_count = meta[2];
    frame_count = meta[3];
    flags = meta[7];
    if (beat_count > MAX_BEATS || op_count > MAX_OPS || output_count > MAX_BEATS
        || frame_count > MAX_FRAMES || meta[4] > MAX_IMAGE || meta[5] > MAX_IMAGE
        || meta[6] > MAX_REGIONS)
      abort("case larger than the testbench arrays");
    $readmemh({folder, "in.hex"}, beats);
    $readmemh({folder, "regs.hex"}, ops);
    $readmemh({folder, "out.hex"}, expected);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "regions.hex"}, regions);
    $readmemh({folder, "dram_init.hex"}, image);
    load_image(meta[4]);
    for (int i = 0; i < meta[6]; i++)
      u_dram.add_region(regions[i][127:96], regions[i][95:64], int'(regions[i][63:48]),
                        int'(regions[i][47:32]));
    u_dram.read_latency_min = meta[8];
    u_dram.read_latency_max = meta[9];
    u_dram.write_latency_min = meta[10];
    u_dram.write_latency_max = meta[11];
    u_dram.stall_percent = meta[12];
    u_dram.random_latency = flags[FLAG_RANDOM_LATENCY];
    u_dram.ready_stalls = flags[FLAG_AXI_STALLS];
    u_dram.inject_errors = flags[FLAG_ERRORS];
    u_dram.read_error_address = meta[14];
    u_dram.write_error_address = meta[15];
    u_dram.error_response = meta[16][1:0];
    u_dram.write_hold_cycles = meta[18];
    u_dram.write_hold_period = meta[19];
    u_dram.random_state = random32() | 1;
    u_dram.forbid_requests = 1;
  end

  task automatic load_image(input int lines);
    logic [31:0] address;
    address = '0;
    for (int i = 0; i < lines; i++) begin
      if (image[i][131:128] == 4'h1) begin
        address = image[i][31:0];
      end else begin
        u_dram.store(address, image[i][127:0]);
        address = address + 16;
      end
    end
  endtask

  task automatic check_image(input int lines);
    logic [31:0] address;
    int wrong;
    address = '0;
    wrong = 0;
    for (int i = 0; i < lines; i++) begin
      if (image[i][131:128] == 4'h1) begin
        address = image[i][31:0];
      end else begin
        if (u_dram.load(address) !== image[i][127:0]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("DRAM word at %h is %h, expected %h", address, u_dram.load(address),
                           image[i][127:0]));
        end
        address = address + 16;
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d DRAM words differ from the model", wrong));
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(meta[17]) * 1000.0);
    abort($sformatf("time-out after %0d us, %0d of %0d beats accepted, %0d of %0d output beats",
                    meta[17], accepted, beat_count, out_index, output_count));
  end

  // pixel input
  int gap_left = -1;

  always @(posedge pix_clk) begin
    if (s_axis_tvalid && s_axis_tready && monitor_on) begin
      accept_cycle[accepted] = cycle;
      accept_time[accepted] = $realtime;
      accepted++;
      s_axis_tvalid <= 0;
      gap_left = -1;
    end
    if (!(s_axis_tvalid && !s_axis_tready) && accepted < beat_count && monitor_on) begin
      logic [51:0] entry;
      entry = beats[accepted];
      if (gap_left < 0) begin
        gap_left = int'(entry[51:40]);
        if (flags[FLAG_INPUT_GAPS] && random32() % 100 < meta[13])
          gap_left += int'(random32() % 4);
      end
      if (gap_left > 0) begin
        gap_left--;
        s_axis_tvalid <= 0;
      end else if (entry[36] && releases <= holds) begin
        s_axis_tvalid <= 0;
      end else begin
        if (entry[36])
          holds++;
        offer_cycle[accepted] = cycle + 1;
        s_axis_tvalid <= 1;
        s_axis_tuser <= entry[33];
        s_axis_tlast <= entry[32];
        s_axis_tdata <= entry[31:0];
        gap_left = -2;
      end
    end
  end

  // Each read burst belongs to the last frame whose first beat was accepted
  // before the burst was issued. The skid buffer lets the block take two
  // beats of a frame before the read beat that completes its row 0 arrives.
  logic [31:0] burst_address [$];
  int          burst_beats [$];
  int          burst_frame [$];
  int          burst_beat = 0;
  int          owner_frame = -1;
  longint      prefetch_done [0:MAX_FRAMES-1];
  int          prefetch_checked = 0;
  longint      prefetch_margin = -1;

  initial
    foreach (prefetch_done[f])
      prefetch_done[f] = -1;

  function automatic logic [31:0] row0_last_word(input int f);
    logic [127:0] region;
    region = regions[frames[f][15:0]];
    return region[127:96] + 32'(8 * int'(frames[f][55:44])) - 32'd16;
  endfunction

  always @(posedge pix_clk) begin
    while (owner_frame + 1 < frame_count && accepted > int'(frames[owner_frame + 1][79:56])
           && accept_cycle[int'(frames[owner_frame + 1][79:56])] < cycle)
      owner_frame++;
    if (!dram_rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      burst_frame.delete();
      burst_beat = 0;
    end else begin
      if (m_axi_rvalid && m_axi_rready && burst_address.size() != 0) begin
        logic [31:0] address;
        int f;
        address = burst_address[0] + 32'(16 * burst_beat);
        f = burst_frame[0];
        if (f >= 0 && prefetch_done[f] < 0 && address == row0_last_word(f))
          prefetch_done[f] = cycle;
        burst_beat++;
        if (burst_beat == burst_beats[0]) begin
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_frame.pop_front());
          burst_beat = 0;
        end
      end
      if (m_axi_arvalid && m_axi_arready) begin
        burst_address.push_back(m_axi_araddr);
        burst_beats.push_back(int'(m_axi_arlen) + 1);
        burst_frame.push_back(owner_frame);
      end
    end
  end

  task automatic check_prefetch();
    for (int f = 0; f < frame_count; f++) begin
      int first;
      first = int'(frames[f][79:56]);
      if (first + 2 >= accepted)
        continue;
      if (prefetch_done[f] < 0) begin
        if (!frames[f][24 + FRAME_TRUNCATE])
          fail($sformatf("frame %0d: the last read beat of row 0 (%h) never arrived", f,
                         row0_last_word(f)));
      end else begin
        prefetch_checked++;
        if (prefetch_margin < 0 || accept_cycle[first + 2] - prefetch_done[f] < prefetch_margin)
          prefetch_margin = accept_cycle[first + 2] - prefetch_done[f];
        if (accept_cycle[first + 2] <= prefetch_done[f])
          fail($sformatf("frame %0d: input beat %0d accepted %0d cycles before the last read beat of row 0",
                         f, first + 2, prefetch_done[f] - accept_cycle[first + 2]));
      end
    end
  endtask

  // The flush pass after the last row of a frame takes at least one cycle
  // for each beat of a row, and s_axis_tready is low through it. A beat
  // offered well after the decision to stall must wait for its end. Stalls
  // can delay the admission of the last beat and the start of the flush, so
  // only runs without random stalls or latencies are judged.
  int flushes_checked = 0;

  task automatic check_flush();
    if (flags[FLAG_AXI_STALLS] || flags[FLAG_OUTPUT_STALLS] || flags[FLAG_RANDOM_LATENCY])
      return;
    for (int f = 0; f < frame_count; f++) begin
      int half;
      int last;
      longint offered;
      if (!frames[f][24 + FRAME_BOUND])
        continue;
      half = int'(frames[f][55:44]);
      last = int'(frames[f][79:56]) + int'(frames[f][43:32]) * half - 1;
      if (last + 1 >= accepted)
        continue;
      offered = offer_cycle[last + 1];
      if (offered >= accept_cycle[last] + 8 && offered < accept_cycle[last] + half) begin
        flushes_checked++;
        if (accept_cycle[last + 1] < accept_cycle[last] + half)
          fail($sformatf("input beat %0d accepted %0d cycles after the last beat of frame %0d, within its flush pass of %0d cycles",
                         last + 1, accept_cycle[last + 1] - accept_cycle[last], f, half));
      end
    end
  endtask

  // output stream
  logic         out_waiting = 0;
  logic [49:0]  out_previous;
  bit           out_new = 1;
  longint       present_cycle = 0;
  longint       present_ready_low = -1;
  bit           previous_free = 0;
  longint       previous_transfer = -1;
  int           queued_late = 0;
  int           queued_latency = 0;

  always @(posedge pix_clk) begin
    if (flags[FLAG_OUTPUT_STALLS])
      m_axis_tready <= (random32() % 100) >= meta[12];
    else
      m_axis_tready <= 1;
  end

  always @(posedge pix_clk) begin
    if (monitor_on && pix_rst_n) begin
      if (out_waiting && (m_axis_tvalid !== 1'b1
                          || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_previous))
        fail("output beat changed or withdrawn before m_axis_tready");
      if (m_axis_tvalid === 1'b1 && out_new) begin
        present_cycle = cycle - 1;
        present_ready_low = ready_low_cycle;
        out_new = 0;
      end
      if (!m_axis_tready)
        ready_low_cycle = cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_output();
        out_new = 1;
      end
      out_waiting = m_axis_tvalid === 1'b1 && !m_axis_tready;
      out_previous = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end else begin
      out_waiting = 0;
      out_new = 1;
    end
  end

  task automatic check_output();
    logic [51:0] want;
    int start;
    int count;
    int half;
    int rows;
    int position;
    int row;
    int column;
    int completing;
    bit free;
    if (out_index >= output_count) begin
      fail($sformatf("unexpected output beat %h", m_axis_tdata));
      return;
    end
    want = expected[out_index];
    if (outputs_compared == 0)
      first_output_at = $realtime;
    outputs_compared++;
    if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== {want[49:48], want[47:0]})
      fail($sformatf("output beat %0d: tuser %b tlast %b tdata %h, expected tuser %b tlast %b tdata %h",
                     out_index, m_axis_tuser, m_axis_tlast, m_axis_tdata, want[49], want[48],
                     want[47:0]));

    // latency of both columns of the beat
    start = int'(frames[frame_index][127:104]);
    count = int'(frames[frame_index][103:80]);
    half = int'(frames[frame_index][55:44]);
    rows = int'(frames[frame_index][43:32]);
    position = out_index - start;
    row = position / half;
    column = position % half;
    completing = int'(frames[frame_index][79:56]) + (row + 1) * half + column;
    free = 0;
    if (frames[frame_index][24 + FRAME_BOUND] && row < rows - 1 && completing < accepted) begin
      bit paced;
      paced = column == half - 1
              || (completing + 1 < accepted
                  && accept_cycle[completing + 1] - accept_cycle[completing] <= 5);

      // A beat queued behind one that a low m_axis_tready held back leaves
      // late however long the ready has been high since, so the bound is
      // judged only where every output beat still ahead of it at its
      // acceptance was judged as well.
      free = paced && present_ready_low < accept_cycle[completing]
             && (previous_transfer < accept_cycle[completing] || previous_free);
      if (paced && present_ready_low < accept_cycle[completing] && !free) begin
        int latency;
        latency = int'(present_cycle - accept_cycle[completing]);
        if (latency > LATENCY_BOUND)
          queued_late++;
        if (latency > queued_latency)
          queued_latency = latency;
      end
      if (free) begin
        int latency;
        latency = int'(present_cycle - accept_cycle[completing]);
        latency_checked++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("output beat %0d (row %0d, columns %0d and %0d) left %0d cycles after input beat %0d",
                         out_index, row, 2 * column, 2 * column + 1, latency, completing));
      end
    end
    previous_free = free;
    previous_transfer = cycle;

    out_index++;
    if (out_index == start + count && frame_index < frame_count - 1)
      frame_index++;
  endtask

  // a pixel reset ends the frames of the old epoch
  task automatic pixel_reset_seen();
    epoch++;
    while (frame_index < frame_count && int'(frames[frame_index][23:16]) < epoch) begin
      int start;
      int count;
      start = int'(frames[frame_index][127:104]);
      count = int'(frames[frame_index][103:80]);
      if (!frames[frame_index][24 + FRAME_TRUNCATE] && out_index < start + count)
        fail($sformatf("frame %0d lost output beats %0d to %0d in a pixel reset", frame_index,
                       out_index, start + count - 1));
      frame_index++;
      out_index = start + count;
    end
    if (frame_index < frame_count)
      out_index = int'(frames[frame_index][127:104]);
    previous_free = 0;
    previous_transfer = -1;
    u_dram.forbid_requests = 1;
  endtask

  // outputs held by a reset after the first one, whose clear may wait for a
  // clock edge when a synchronizer starts out already asserted
  always @(posedge pix_clk) begin
    if (monitor_on && !pix_rst_n
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axi_arvalid !== 1'b0
            || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_rready !== 1'b0
            || m_axi_bready !== 1'b0))
      fail("a ready or valid of the pixel domain is not low during the pixel reset");
    if (monitor_on && pix_rst_n
        && $isunknown({s_axis_tready, m_axis_tvalid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                       m_axi_rready, m_axi_bready}))
      fail("unknown control output of the pixel domain");
  end

  // From a random start a synchronizer that is already asserted gives no
  // reset edge, so the flops clear at the first clock edge of the reset.
  // The outputs of a power-up reset are judged from the second edge on.
  int pix_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge pix_clk) begin
    pix_reset_edges = pix_rst_n ? 0 : pix_reset_edges + 1;
    if (!monitor_on && pix_reset_edges >= 2
        && {s_axis_tready, m_axis_tvalid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
            m_axi_rready, m_axi_bready} !== 7'd0)
      fail("a ready or valid of the pixel domain is not low during the power-up reset");
  end

  // no request is raised before the power-up ends, so reg_ack stays low from
  // the second edge of the first configuration reset on, also while the pixel
  // domain has not yet been reset
  bit cfg_domain_reset = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= 2)
      cfg_domain_reset = 1;
    if (!monitor_on && cfg_domain_reset && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is not low during the power-up, configuration reset %s",
                     cfg_rst_n ? "released" : "asserted"));
  end

  // Nothing in a domain is defined before its first reset. The pixel side is
  // judged from that reset on: its outputs from the reset's second edge, and
  // the design's assertions, which all belong to the pixel domain, from its
  // release. The configuration side is judged from its own first reset.
  realtime pix_reset_at = -1.0;
  realtime pix_release_at = -1.0;
  realtime cfg_reset_at = -1.0;
  realtime cfg_release_at = -1.0;

  initial begin
    $assertoff;
    wait (pix_rst_n === 1'b0);
    pix_reset_at = $realtime;
    wait (pix_rst_n === 1'b1);
    pix_release_at = $realtime;
    $asserton;
  end

  initial begin
    wait (cfg_rst_n === 1'b0);
    cfg_reset_at = $realtime;
    wait (cfg_rst_n === 1'b1);
    cfg_release_at = $realtime;
  end

  always @(posedge cfg_clk) begin
    if (monitor_on && !cfg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not low during the configuration reset");
    if (monitor_on && cfg_rst_n && $isunknown(reg_ack))
      fail("reg_ack is unknown");
  end

  // register port
  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000)
        abort($sformatf("no reg_ack for the access to %h", address));
    end while (reg_ack !== 1'b1);
    ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000)
        abort($sformatf("reg_ack stuck high after the access to %h", address));
    end while (reg_ack !== 1'b0);
    if (write && address == 12'h000 && data[0])
      u_dram.forbid_requests = 0;
    if (write && address == 12'h000 && data[1]) begin
      if (commits_acknowledged == 0)
        first_commit_at = $realtime;
      commits_acknowledged++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want,
                                input logic [31:0] other, input logic [31:0] mask);
    logic [31:0] value;
    access(0, address, '0, value);
    if ((value & mask) !== (want & mask) && (value & mask) !== (other & mask))
      fail($sformatf("register %h reads %h, expected %h%s (mask %h)", address, value, want,
                     want == other ? "" : $sformatf(" or %h", other), mask));
  endtask

  task automatic pulse_pixel_reset(input real length);
    pix_rst_n = 0;
    #(length);
    pix_rst_n = 1;
  endtask

  // register access with a reset at a given pix_clk cycle of its handshake
  task automatic pixel_reset_during(input bit write, input logic [11:0] address,
                                    input logic [31:0] data, input int offset,
                                    output logic [31:0] read_data);
    fork
      access(write, address, data, read_data);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge pix_clk);
        #0.9;
        pulse_pixel_reset(RESET_NS);
      end
    join
  endtask

  task automatic sweep_pixel_reset(input logic [11:0] address, input logic [31:0] data,
                                   input int offsets);
    logic [31:0] value;
    int reads_before;
    int writes_after;
    reads_before = 0;
    writes_after = 0;
    measure_access(address, offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      write_register(address, data);
      pixel_reset_during(0, address, '0, offset, value);
      if (value !== data && value !== 0)
        fail($sformatf("read of %h with a pixel reset %0d cycles into it returned %h", address,
                       offset, value));
      if (value === data)
        reads_before++;
      check_register(address, 0, 0, 32'hFFFF_FFFF);
      pixel_reset_during(1, address, data ^ offset, offset, value);
      access(0, address, '0, value);
      if (value !== (data ^ offset) && value !== 0)
        fail($sformatf("register %h reads %h after a write of %h with a pixel reset %0d cycles into it",
                       address, value, data ^ offset, offset));
      if (value === (data ^ offset))
        writes_after++;
    end
    $display("pixel reset sweep: %0d of %0d reads performed before the reset, %0d of %0d writes after it",
             reads_before, offsets, writes_after, offsets);
    u_dram.forbid_requests = 1;
  endtask

  task automatic sweep_configuration_reset(input logic [11:0] address, input logic [31:0] data,
                                           input int offsets);
    logic [11:0] others [8];
    logic [31:0] saved [8];
    logic [31:0] old;
    logic [31:0] value;
    int written;
    written = 0;
    others = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h104, 12'h208};
    measure_access(address, offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      for (int i = 0; i < 8; i++)
        if (others[i] != address)
          access(0, others[i], '0, saved[i]);
      access(0, address, '0, old);
      fork
        begin
          @(posedge cfg_clk);
          reg_req <= 1;
          reg_we <= 1;
          reg_addr <= address;
          reg_wdata <= data + offset;
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge pix_clk);
          #1.3;
          cfg_rst_n = 0;
          reg_req = 0;
          #(RESET_NS);
          cfg_rst_n = 1;
        end
      join
      access(0, address, '0, value);
      if (value === ((data + offset) & 32'h1FFF) && value !== old)
        written++;
      if (value !== old && value !== ((data + offset) & 32'h1FFF))
        fail($sformatf("register %h reads %h after a configuration reset %0d cycles into a write of %h, expected %h or the written value",
                       address, value, offset, data + offset, old));
      for (int i = 0; i < 8; i++)
        if (others[i] != address)
          check_register(others[i], saved[i], saved[i], 32'hFFFF_FFFF);
    end
    $display("configuration reset sweep: %0d of %0d writes performed", written, offsets);
  endtask

  // a sweep must reach past the end of an undisturbed handshake
  task automatic measure_access(input logic [11:0] address, input int offsets);
    longint rise;
    logic [31:0] unused;
    fork
      access(0, address, '0, unused);
      begin
        @(posedge reg_req);
        rise = cycle;
      end
    join
    if (offsets <= cycle - rise)
      fail($sformatf("a sweep of %0d offsets is shorter than the handshake of %0d pix_clk cycles",
                     offsets, cycle - rise));
    $display("handshake of %0d pix_clk cycles, swept over %0d", cycle - rise, offsets);
  endtask

  task automatic sweep_configuration_reset_read(input logic [11:0] address,
                                                input logic [11:0] other, input int offsets);
    logic [31:0] want;
    logic [31:0] other_want;
    logic [31:0] value;
    access(0, address, '0, want);
    access(0, other, '0, other_want);
    if (want === other_want)
      fail($sformatf("registers %h and %h must differ for the read sweep", address, other));
    measure_access(address, offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      fork
        begin
          @(posedge cfg_clk);
          reg_req <= 1;
          reg_we <= 0;
          reg_addr <= address;
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge pix_clk);
          #1.3;
          cfg_rst_n = 0;
          reg_req = 0;
          #(RESET_NS);
          cfg_rst_n = 1;
        end
      join
      access(0, other, '0, value);
      if (value !== other_want)
        fail($sformatf("read of %h after a configuration reset %0d cycles into a read of %h returned %h, expected %h",
                       other, offset, address, value, other_want));
    end
    check_register(address, want, want, 32'hFFFF_FFFF);
  endtask

  task automatic sweep_both_resets(input logic [11:0] address, input logic [31:0] data,
                                   input int offsets);
    logic [31:0] value;
    int performed;
    performed = 0;
    measure_access(address, offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      fork
        begin
          @(posedge cfg_clk);
          reg_req <= 1;
          reg_we <= 1;
          reg_addr <= address;
          reg_wdata <= data ^ offset;
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge pix_clk);
          #0.9;
          pix_rst_n = 0;
          cfg_rst_n = 0;
          reg_req = 0;
          #(RESET_NS);
          pix_rst_n = 1;
          cfg_rst_n = 1;
        end
      join
      access(0, address, '0, value);
      if (value !== 0 && value !== (data ^ offset))
        fail($sformatf("register %h reads %h after both resets %0d cycles into a write of %h",
                       address, value, offset, data ^ offset));
      if (value !== 0)
        performed++;
      check_register(12'h000, 0, 0, 32'hFFFF_FFFF);
      check_register(12'h004, 0, 0, 32'hFFFF_FFFF);
    end
    $display("both resets sweep: %0d of %0d writes kept", performed, offsets);
    u_dram.forbid_requests = 1;
  endtask

  // writes that must be acknowledged while the reads of a broken frame are due
  task automatic open_window(input int outputs, input int held);
    int quiet;
    while (out_index < outputs)
      @(posedge pix_clk);
    quiet = 0;
    while (quiet < 32) begin
      @(posedge pix_clk);
      if (u_dram.writes_idle())
        quiet++;
      else
        quiet = 0;
    end
    if (accepted <= held || !beats[held][33]) begin
      fail($sformatf("beat %0d with tuser is not at the input when the window opens", held));
    end else begin
      window_held = accept_time[held];
      if (u_dram.reads_issued_by(window_held) == 0)
        fail("no read burst of the broken frame in flight when the window opens");
    end
  endtask

  task automatic close_window(input int margin);
    if (u_dram.reads_issued_by(window_held) == 0) begin
      fail("the last read beat of the broken frame arrived before the writes were acknowledged");
    end else begin
      window_ack = ack_cycle;
      window_margin = margin;
    end
  endtask

  always @(posedge pix_clk) begin
    if (window_ack >= 0 && u_dram.reads_issued_by(window_held) == 0) begin
      if (cycle - window_ack < window_margin)
        fail($sformatf("write acknowledged only %0d cycles before the last read beat, below %0d",
                       cycle - window_ack, window_margin));
      $display("window: write acknowledged %0d cycles before the last read beat",
               cycle - window_ack);
      window_ack = -1;
      windows_checked++;
    end
  end

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge pix_clk);
      if (u_dram.idle())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic print_figures(input real idle_ns);
    real lowest;
    int gap;
    int widest;
    int previous_last;
    real full_from;
    real full_to;
    real partial_from;
    real partial_to;
    real idle_from;
    int overhead;
    int previous_first;
    bit previous_full;
    lowest = 1.0e9;
    widest = 0;
    overhead = 0;
    previous_last = -1;
    previous_first = -1;
    previous_full = 0;
    full_from = -1.0;
    full_to = -1.0;
    partial_from = -1.0;
    partial_to = -1.0;
    for (int f = 0; f < frame_count; f++) begin
      int first;
      int half;
      int rows;
      int last;
      first = int'(frames[f][79:56]);
      half = int'(frames[f][55:44]);
      rows = int'(frames[f][43:32]);
      last = first + rows * half - 1;
      if (last >= accepted)
        abort($sformatf("frame %0d not accepted in full for the figures", f));
      if (frames[f][24 + FRAME_FULL]) begin
        real rate;
        rate = 2.0 * real'(last - (first + half) + 1)
               / real'(accept_cycle[last] - accept_cycle[first + half] + 1);
        if (trace)
          $display("frame %0d, %0d beats a row: %0.4f pixels a cycle", f, half, rate);
        if (rate < 2.0)
          fail($sformatf("frame %0d took %0.4f pixels a cycle from row 1 on, below 2", f, rate));
        if (rate < lowest)
          lowest = rate;
        if (full_from < 0.0)
          full_from = accept_time[first];
        full_to = accept_time[last];
      end
      if (frames[f][24 + FRAME_PARTIAL]) begin
        if (partial_from < 0.0)
          partial_from = accept_time[first];
        partial_to = accept_time[last];
      end
      if (previous_last >= 0) begin
        gap = int'(accept_cycle[first] - accept_cycle[previous_last]);
        if (gap > widest)
          widest = gap;
      end

      // The gap leaves out the wait for the prefetch of row 0, so the cycles
      // that a full-rate frame takes beyond one a beat are held to the
      // blanking as well.
      if (previous_full) begin
        int extra;
        extra = int'(accept_cycle[first] - accept_cycle[previous_first])
                - (previous_last - previous_first + 1);
        if (extra > overhead)
          overhead = extra;
      end
      previous_first = first;
      previous_last = last;
      previous_full = frames[f][24 + FRAME_FULL];
    end
    $display("FIGURE pixels_per_cycle %0.4f", lowest);
    $display("FIGURE frame_gap_cycles %0d", widest);
    $display("frame gap %0d and frame overhead %0d cycles, against the blanking of 3840 x 2160 at 15 frames/s (%0d) and of 2688 x 1520 at 30 frames/s (%0d)",
             widest, overhead, BLANKING_3840_15, BLANKING_2688_30);
    if (widest > BLANKING_CYCLES)
      fail($sformatf("frame gap of %0d cycles exceeds the blanking of %0d", widest,
                     BLANKING_CYCLES));
    if (overhead > BLANKING_CYCLES)
      fail($sformatf("a full-rate frame takes %0d cycles beyond its beats, over the blanking of %0d",
                     overhead, BLANKING_CYCLES));
    $display("FIGURE full_from_ns %0.1f", full_from);
    $display("FIGURE full_to_ns %0.1f", full_to);
    $display("FIGURE partial_from_ns %0.1f", partial_from);
    $display("FIGURE partial_to_ns %0.1f", partial_to);
    idle_from = $realtime;
    #(idle_ns);
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
  endtask

  // power-up resets, from whatever state the design starts in
  task automatic power_up(input int mode);
    case (mode)
      POWER_UP_CFG_FIRST: begin
        cfg_rst_n = 0;
        fork
          begin
            #(RESET_NS);
            cfg_rst_n = 1;
          end
          begin
            #(pix_reset_delay_ns);
            pulse_pixel_reset(RESET_NS);
          end
        join
      end
      POWER_UP_TOGETHER: begin
        pix_rst_n = 0;
        cfg_rst_n = 0;
        #(RESET_NS);
        pix_rst_n = 1;
        cfg_rst_n = 1;
      end
      POWER_UP_PIX_FIRST: begin
        pix_rst_n = 0;
        #(RESET_NS);
        pix_rst_n = 1;
        #50.0;
        cfg_rst_n = 0;
        #(RESET_NS);
        cfg_rst_n = 1;
      end
      default: begin
        pix_rst_n = 0;
        cfg_rst_n = 0;
        #(RESET_NS + 40.0);
        cfg_rst_n = 1;
        #5.1;
        pix_rst_n = 1;
      end
    endcase
    $display("power-up resets done at %0.1f ns (mode %0d)", $realtime, mode);
  endtask

  // the configuration reset first, and the pixel reset within it or after it
  task automatic check_power_up_order();
    wait (pix_release_at >= 0.0 && cfg_release_at >= 0.0);
    $display("power-up: cfg_rst_n low from %0.1f to %0.1f ns, pix_rst_n low from %0.1f to %0.1f ns",
             cfg_reset_at, cfg_release_at, pix_reset_at, pix_release_at);
    if (cfg_reset_at < 0.0 || pix_reset_at < 0.0 || cfg_release_at < 0.0 || pix_release_at < 0.0)
      fail("a power-up reset was not applied");
    if (cfg_release_at - cfg_reset_at < RESET_NS || pix_release_at - pix_reset_at < RESET_NS)
      fail("a power-up reset is shorter than 160 ns");
    if (pix_reset_at <= cfg_reset_at)
      fail("pix_rst_n was asserted no later than cfg_rst_n");
    if (pix_reset_delay_ns >= RESET_NS && pix_reset_at < cfg_release_at)
      fail("pix_rst_n was asserted before cfg_rst_n was released");
    if (pix_reset_delay_ns < RESET_NS && pix_reset_at >= cfg_release_at)
      fail("pix_rst_n was not asserted within cfg_rst_n");
  endtask

  // a COMMIT acknowledged after the power-up, then a whole frame compared
  task automatic check_power_up_effect();
    int first_frame;
    first_frame = frame_count > 0 ? int'(frames[0][103:80]) : 0;
    $display("power-up: first COMMIT acknowledged at %0.1f ns, %0d output beats compared from %0.1f ns, %0d in the first frame",
             first_commit_at, outputs_compared, first_output_at, first_frame);
    if (commits_acknowledged == 0 || first_commit_at < pix_release_at)
      fail("no COMMIT write was acknowledged after the power-up");
    if (first_frame == 0 || outputs_compared < first_frame)
      fail("no whole frame was compared after the power-up");
    if (first_output_at < first_commit_at)
      fail("output compared before the first COMMIT was acknowledged");
  endtask

  // register sequence
  initial begin
    #1;
    power_up_mode = pix_reset_delay_ns > 0.0 ? POWER_UP_CFG_FIRST : int'(meta[20]);
    power_up(power_up_mode);
    if (power_up_mode == POWER_UP_CFG_FIRST)
      check_power_up_order();
    monitor_on = 1;
    for (int i = 0; i < op_count; i++) begin
      logic [159:0] op;
      int kind;
      int trigger;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] other;
      logic [31:0] mask;
      int parameter_value;
      op = ops[i];
      kind = int'(op[159:152]);
      trigger = int'(op[151:128]);
      address = op[123:112];
      data = op[111:80];
      other = op[79:48];
      mask = op[47:16];
      parameter_value = int'(op[15:0]);
      while (accepted < trigger)
        @(posedge cfg_clk);
      if (trace)
        $display("%0.1f ns: operation %0d, kind %0d, address %h, data %h, %0d beats accepted, %0d output beats",
                 $realtime, i, kind, address, data, accepted, out_index);
      case (kind)
        OP_WRITE: begin
          if (parameter_value > 0)
            #(real'(parameter_value));
          if (trace && parameter_value > 0)
            $display("%0.1f ns: write raised after %0d ns, %0d beats accepted", $realtime,
                     parameter_value, accepted);
          write_register(address, data);
        end
        OP_READ:
          check_register(address, data, other, mask);
        OP_RELEASE:
          releases++;
        OP_DRAIN: begin
          while (out_index < data)
            @(posedge pix_clk);
          wait_quiet();
        end
        OP_PIX_RESET: begin
          #1.1;
          pixel_reset_seen();
          pulse_pixel_reset(real'(parameter_value));
        end
        OP_CFG_RESET: begin
          @(posedge cfg_clk);
          reg_req <= 1;
          reg_we <= 1;
          reg_addr <= address;
          reg_wdata <= data;
          #(real'(parameter_value));
          cfg_rst_n = 0;
          reg_req = 0;
          #(RESET_NS);
          cfg_rst_n = 1;
        end
        OP_BOTH_RESET: begin
          #1.1;
          pixel_reset_seen();
          pix_rst_n = 0;
          cfg_rst_n = 0;
          reg_req = 0;
          #(real'(parameter_value));
          pix_rst_n = 1;
          cfg_rst_n = 1;
        end
        OP_WAIT_NS:
          #(real'(data));
        OP_SWEEP_PIX: begin
          pixel_reset_seen();
          sweep_pixel_reset(address, data, parameter_value);
        end
        OP_SWEEP_CFG:
          sweep_configuration_reset(address, data, parameter_value);
        OP_FIGURES:
          print_figures(real'(data));
        OP_NO_AXI:
          u_dram.forbid_requests = data[0];
        OP_SWEEP_CFG_READ:
          sweep_configuration_reset_read(address, data[11:0], parameter_value);
        OP_SWEEP_BOTH: begin
          pixel_reset_seen();
          sweep_both_resets(address, data, parameter_value);
        end
        OP_READ_LATENCY: begin
          u_dram.read_latency_min = data;
          u_dram.read_latency_max = data;
        end
        OP_WRITE_LATENCY: begin
          u_dram.write_latency_min = data;
          u_dram.write_latency_max = data;
        end
        OP_WINDOW_OPEN:
          open_window(int'(data), int'(other));
        OP_WINDOW_CLOSE:
          close_window(parameter_value);
        OP_END: begin
          while (out_index < output_count)
            @(posedge pix_clk);
          wait_quiet();
          repeat (200) @(posedge pix_clk);
          if (accepted != beat_count)
            fail($sformatf("%0d of %0d input beats accepted", accepted, beat_count));
          if (out_index != output_count)
            fail($sformatf("%0d of %0d output beats received", out_index, output_count));
          if (window_ack >= 0)
            fail("the reads of the last window never completed");
          $readmemh({"tests/cases/", test_name, "/dram_expect.hex"}, image);
          check_image(meta[5]);
          check_prefetch();
          check_flush();
          $display("checked %0d flush passes against beats offered during them", flushes_checked);
          $display("checked %0d read and %0d write bursts against their boundaries",
                   u_bounds.read_bursts, u_bounds.write_bursts);
          if (power_up_mode == POWER_UP_CFG_FIRST)
            check_power_up_effect();
          $display("checked %0d output beats, %0d latencies, %0d DRAM lines, %0d windows",
                   out_index, latency_checked, meta[5], windows_checked);
          $display("%0d beats queued behind a back-pressured beat left beyond the bound, at most %0d cycles",
                   queued_late, queued_latency);
          $display("checked %0d first-row prefetches, third beat at least %0d cycles after the last read beat of row 0",
                   prefetch_checked, prefetch_margin);
          finished = 1;
          finish_run();
        end
        default:
          abort($sformatf("unknown operation %0d", kind));
      endcase
    end
    abort("register sequence ended without its end operation");
  end

endmodule
