`timescale 1ns/1ps

module axi_dram_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int MAX_REGIONS = 64;
  localparam int MAX_READS = 8;
  localparam int MAX_READ_WORDS = 64;

  logic [127:0] memory [logic [27:0]];

  // settings from the testbench
  int unsigned read_latency_min = 40;
  int unsigned read_latency_max = 40;
  int unsigned write_latency_min = 20;
  int unsigned write_latency_max = 20;
  int unsigned stall_percent = 0;
  bit          random_latency = 0;
  bit          ready_stalls = 0;
  bit          inject_errors = 0;
  logic [31:0] read_error_address = 32'hFFFF_FFFF;
  logic [31:0] write_error_address = 32'hFFFF_FFFF;
  logic [1:0]  error_response = 2'b10;
  bit          forbid_requests = 0;
  int unsigned write_hold_cycles = 0;
  int unsigned write_hold_period = 0;
  int unsigned random_state = 32'h1234_5678;

  logic [31:0] region_base [MAX_REGIONS];
  logic [31:0] region_stride [MAX_REGIONS];
  int unsigned region_width [MAX_REGIONS];
  int unsigned region_height [MAX_REGIONS];
  int          regions = 0;

  int unsigned errors = 0;
  longint      cycle = 0;

  // outstanding transactions
  logic [31:0] read_address [$];
  int unsigned read_beats_left [$];
  longint      read_due [$];
  realtime     read_issued [$];
  logic [31:0] write_address [$];
  int unsigned write_beats [$];
  int unsigned write_beat = 0;
  logic [31:0] response_address [$];
  longint      response_due [$];
  int unsigned response_words [$];
  logic [27:0] unanswered_key [$];
  logic [127:0] unanswered_data [$];
  int unsigned writes_outstanding = 0;

  // previous cycle for the stability checks
  logic         ar_waiting;
  logic [39:0]  ar_previous;
  logic         aw_waiting;
  logic [39:0]  aw_previous;
  logic         w_waiting;
  logic [128:0] w_previous;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall();
    return ready_stalls && (random32() % 100) < stall_percent;
  endfunction

  // awready and wready low for the first cycles of every period
  function automatic bit write_held();
    return write_hold_period != 0 && (cycle % write_hold_period) < write_hold_cycles;
  endfunction

  function automatic longint latency(input int unsigned low, input int unsigned high);
    int unsigned span;
    if (!random_latency || high <= low)
      return longint'(low);
    span = high - low + 1;
    span = random32() % span;
    return longint'(low) + longint'(span);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("DRAM ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic logic [127:0] word(input logic [31:0] address);
    logic [27:0] key;
    key = address[31:4];
    if (memory.exists(key))
      return memory[key];
    return '0;
  endfunction

  // testbench interface

  function automatic void add_region(input logic [31:0] base, input logic [31:0] stride,
                                     input int unsigned width, input int unsigned height);
    region_base[regions] = base;
    region_stride[regions] = stride;
    region_width[regions] = width;
    region_height[regions] = height;
    regions++;
  endfunction

  function automatic void store(input logic [31:0] address, input logic [127:0] data);
    memory[address[31:4]] = data;
  endfunction

  function automatic logic [127:0] load(input logic [31:0] address);
    return word(address);
  endfunction

  function automatic bit idle();
    return read_address.size() == 0 && write_address.size() == 0
        && response_address.size() == 0 && !arvalid && !awvalid && !wvalid;
  endfunction

  function automatic bit writes_idle();
    return write_address.size() == 0 && response_address.size() == 0 && !awvalid && !wvalid;
  endfunction

  // read bursts in flight that were issued no later than a given time
  function automatic int reads_issued_by(input realtime limit);
    int count;
    count = 0;
    foreach (read_issued[i])
      if (read_issued[i] <= limit)
        count++;
    return count;
  endfunction

  // burst checks against the rows of every region

  function automatic void check_burst(input logic [31:0] address, input logic [7:0] length,
                                      input bit is_write);
    int unsigned span;
    int unsigned limit;
    bit found;
    string kind;
    kind = is_write ? "write" : "read";
    span = is_write ? 64 : 256;
    limit = is_write ? 4 : 16;
    if (address[3:0] != 0)
      fail($sformatf("%s address %h not aligned to 16 bytes", kind, address));
    if ((address % span) + (int'(length) + 1) * 16 > span)
      fail($sformatf("%s burst at %h of %0d beats crosses a %0d-byte boundary", kind, address,
                     int'(length) + 1, span));
    found = 0;
    for (int i = 0; i < regions; i++) begin
      logic [31:0] offset;
      int unsigned row;
      int unsigned column;
      int unsigned expected;
      offset = address - region_base[i];
      row = offset / region_stride[i];
      column = offset % region_stride[i];
      if (row < region_height[i] && column < 4 * region_width[i] && column % span == 0) begin
        expected = (4 * region_width[i] - column) / 16;
        if (expected > limit)
          expected = limit;
        if (int'(length) + 1 == expected)
          found = 1;
      end
    end
    if (!found)
      fail($sformatf("%s burst at %h of %0d beats is not a burst of any frame row", kind, address,
                     int'(length) + 1));
  endfunction

  function automatic bit frame_start(input logic [31:0] address);
    for (int i = 0; i < regions; i++)
      if (address == region_base[i])
        return 1;
    return 0;
  endfunction

  // channels

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 0;
      rvalid <= 0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      bresp <= '0;
      read_address.delete();
      read_beats_left.delete();
      read_due.delete();
      read_issued.delete();
      write_address.delete();
      write_beats.delete();
      write_beat = 0;
      response_address.delete();
      response_due.delete();
      response_words.delete();
      unanswered_key.delete();
      unanswered_data.delete();
      writes_outstanding = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end else begin
      cycle++;

      // stability of waiting requests
      if (ar_waiting && (!arvalid || {araddr, arlen} !== ar_previous))
        fail("read address changed or withdrawn before arready");
      if (aw_waiting && (!awvalid || {awaddr, awlen} !== aw_previous))
        fail("write address changed or withdrawn before awready");
      if (w_waiting && (!wvalid || {wlast, wdata} !== w_previous))
        fail("write data changed or withdrawn before wready");
      if (forbid_requests && (arvalid || awvalid))
        fail("AXI request while no frame may run");

      // read address
      if (arvalid && arready) begin
        check_burst(araddr, arlen, 0);
        if (frame_start(araddr) && writes_outstanding != 0)
          fail($sformatf("first read of a frame at %h with %0d writes unanswered", araddr,
                         writes_outstanding));
        read_address.push_back(araddr);
        read_beats_left.push_back(int'(arlen) + 1);
        read_due.push_back(cycle + latency(read_latency_min, read_latency_max));
        read_issued.push_back($realtime);
        if (read_address.size() > MAX_READS)
          fail($sformatf("%0d read bursts in flight", read_address.size()));
        if (read_beats_left.sum() > MAX_READ_WORDS)
          fail($sformatf("%0d read words in flight", read_beats_left.sum()));
      end
      ar_waiting = arvalid && !arready;
      ar_previous = {araddr, arlen};
      arready <= !stall();

      // read data
      if (rvalid && rready) begin
        read_address[0] = read_address[0] + 16;
        read_beats_left[0] = read_beats_left[0] - 1;
        if (read_beats_left[0] == 0) begin
          void'(read_address.pop_front());
          void'(read_beats_left.pop_front());
          void'(read_due.pop_front());
          void'(read_issued.pop_front());
        end
      end
      if (!rvalid || rready) begin
        if (read_address.size() != 0 && read_due[0] <= cycle && !stall()) begin
          rvalid <= 1;
          rdata <= word(read_address[0]);
          rlast <= read_beats_left[0] == 1;
          rresp <= 2'b00;
          if (inject_errors && (read_address[0] & 32'hFFFF_FF00) == read_error_address)
            rresp <= error_response;
        end else begin
          rvalid <= 0;
        end
      end

      // write address
      if (awvalid && awready) begin
        check_burst(awaddr, awlen, 1);
        write_address.push_back(awaddr);
        write_beats.push_back(int'(awlen) + 1);
        writes_outstanding++;
      end
      aw_waiting = awvalid && !awready;
      aw_previous = {awaddr, awlen};
      awready <= !stall() && !write_held();

      // write data, accepted only behind its address
      if (wvalid && wready) begin
        if (write_address.size() == 0) begin
          fail("write data without a write address");
        end else begin
          unanswered_key.push_back(write_address[0][31:4] + 28'(write_beat));
          unanswered_data.push_back(wdata);
          write_beat++;
          if (wlast != (write_beat == write_beats[0]))
            fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", wlast, write_beat,
                           write_beats[0], write_address[0]));
          if (write_beat == write_beats[0]) begin
            response_address.push_back(write_address[0]);
            response_due.push_back(cycle + latency(write_latency_min, write_latency_max));
            response_words.push_back(write_beats[0]);
            void'(write_address.pop_front());
            void'(write_beats.pop_front());
            write_beat = 0;
          end
        end
      end
      w_waiting = wvalid && !wready;
      w_previous = {wlast, wdata};
      wready <= write_address.size() != 0 && !stall() && !write_held();

      // write response, which is when the burst's data lands, so that a read
      // issued before it returns the old words
      if (bvalid && bready) begin
        repeat (response_words[0]) begin
          memory[unanswered_key.pop_front()] = unanswered_data.pop_front();
        end
        void'(response_address.pop_front());
        void'(response_due.pop_front());
        void'(response_words.pop_front());
        writes_outstanding--;
      end
      if (!bvalid || bready) begin
        if (response_address.size() != 0 && response_due[0] <= cycle && !stall()) begin
          bvalid <= 1;
          bresp <= 2'b00;
          if (inject_errors && response_address[0] == write_error_address)
            bresp <= error_response;
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
