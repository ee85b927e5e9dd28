module hdr_row_cache #(
  parameter int LANES = 2,
  parameter int ROW_BITS = 11,
  parameter int WORD_BITS = 9,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                frame_start,
  input  logic [WORD_BITS-1:0] row_words,
  input  logic [ROW_BITS-1:0] frame_height,
  input  logic                abort,
  input  logic                abort_halt,
  input  logic [ROW_BITS-1:0] abort_row,

  input  logic                slot_enable,
  input  logic                slot_valid,
  input  logic                slot_real,
  input  logic [6:1]          real_stages,
  input  logic                slot_odd,
  input  logic [LANES*12-1:0] pixel_pair,
  input  logic [LANES*4-1:0]  lane_code,

  input  logic                pf_wvalid,
  input  logic [127:0]        pf_wdata,
  output logic                pf_wready,
  output logic                pf_release,

  output logic                first_row_ready,
  output logic                word_ready,
  output logic [LANES*24-1:0] code_acc,
  output logic [LANES*4-1:0]  code_row,
  output logic [LANES*4-1:0]  code_prev,
  output logic [LANES*12-1:0] blend_pixel,
  output logic [LANES*32-1:0] blend_word,
  output logic                cache_idle
);

  localparam int ENTRIES = 3;
  localparam int DELAY = 6;
  localparam int RING_WORDS = 2 ** ADDRESS_BITS;
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  // read schedule
  logic        phase;
  logic        stream_active;
  logic        aborted;
  logic [ROW_BITS-1:0]     read_row;
  logic [ADDRESS_BITS-1:0] read_word;
  logic [ROW_BITS-1:0]     last_row;
  logic [ADDRESS_BITS-1:0] words_last;
  logic        ring_needed;
  logic        issue;
  logic        pop;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_after_pop;
  logic [1:0]  alloc_ptr;
  logic [1:0]  head_ptr;
  logic [ENTRIES-1:0] entry_valid;
  logic        stream_active_next;
  logic [ROW_BITS-1:0] read_row_next;
  logic [ROW_BITS-1:0] last_row_next;
  logic        reading;
  logic        row_load;
  logic        gclk_row;
  logic        read_allowed;
  logic        gclk_read;
  logic        read_word_load;
  logic        gclk_read_word;

  logic        mem_read;
  logic        ring_read;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] ring_read_address;
  logic [1:0]  read_entry;

  logic        pass_valid;
  logic        pass_ring;
  logic [1:0]  pass_entry;
  logic [ADDRESS_BITS-1:0] pass_address;
  logic [ENTRIES-1:0] capture_enable;
  logic [ENTRIES-1:0] capture_ring_enable;
  logic        capture_valid;
  logic        capture_ring;
  logic [1:0]  capture_entry;
  logic [ADDRESS_BITS-1:0] capture_address;
  logic        delay_write;
  logic [1:0]  delay_write_entry;
  logic [ADDRESS_BITS-1:0] delay_write_address;
  logic        address_shift;
  logic        gclk_address;
  logic [4:1]  row_zero;
  logic        prev_write;

  // prefetch ring
  logic [ADDRESS_BITS-1:0] ring_write_ptr;
  logic [ADDRESS_BITS-1:0] ring_read_ptr;
  logic [COUNT_BITS-1:0]   ring_count;
  logic [ADDRESS_BITS-1:0] ring_written;
  logic        ring_write;
  logic        first_row_write;
  logic        ring_read_load;
  logic        ring_write_load;
  logic        ring_written_load;
  logic        gclk_ring_read;
  logic        gclk_ring_write;
  logic        gclk_ring_written;

  // word registers
  logic [63:0]  entry_ring_low  [ENTRIES];
  logic [63:0]  entry_ring_high [ENTRIES];
  logic [63:0]  entry_acc_low   [ENTRIES];
  logic [63:0]  entry_acc_high  [ENTRIES];
  logic [127:0] head_ring;
  logic [127:0] head_acc;
  logic [63:0]  head_pixcode;
  logic [15:0]  head_prev;
  logic [127:0] delay_write_ring;
  logic [15:0]  delay_write_codes;
  logic [63:0]  entry_pixcode [ENTRIES];
  logic [15:0]  entry_prev    [ENTRIES];

  // macro read data
  logic [127:0] ring_data;
  logic [127:0] acc_data;
  logic [63:0]  pixcode_data;
  logic [15:0]  prev_data;

  // pixel and code delay row write
  logic [DELAY:1] stage_real;
  logic [DELAY:1] stage_odd;
  logic [23:0]  stage_pixel [DELAY+1];
  logic         hold_load;
  logic         buffer_load;
  logic [23:0]  hold_pixel;
  logic [7:0]   hold_code;
  logic [63:0]  pixcode_buffer;
  logic         pixcode_pending;
  logic         pixcode_write;
  logic [ADDRESS_BITS-1:0] pixcode_write_address;
  logic         pixcode_address_load;
  logic         gclk_pixcode_address;

  assign words_last = ADDRESS_BITS'(row_words - 1'b1);

  // read issue, one word of every row cache per read edge
  assign pop = slot_valid & slot_odd;
  assign occupancy_after_pop = occupancy - {1'b0, pop};
  assign ring_needed = (read_row < frame_height) & ~aborted;
  assign issue = stream_active & ~phase & (read_row <= last_row)
               & (occupancy_after_pop != 2'd3)
               & (~ring_needed | (ring_count != '0));

  // reading is high exactly while stream_active is set and read_row is not
  // past last_row, which every issue needs
  always_comb begin
    stream_active_next = stream_active;
    read_row_next = read_row;
    last_row_next = last_row;
    if (frame_start) begin
      stream_active_next = 1'b1;
      read_row_next = '0;
      last_row_next = frame_height;
    end else begin
      if (abort) begin
        last_row_next = abort_row;
        if (abort_halt)
          stream_active_next = 1'b0;
      end
      if (issue & (read_word == words_last))
        read_row_next = read_row + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      reading <= 1'b0;
    end else begin
      stream_active <= stream_active_next;
      reading <= stream_active_next & (read_row_next <= last_row_next);
    end
  end

  // The row registers change only at a frame start, an abort or the last
  // word of a row, and on the free clock they drew as much at idle as at
  // full load.
  assign row_load = frame_start | abort | (issue & (read_word == words_last));

  hdr_clock_gate u_gate_row (.clk(clk), .enable(row_load), .scan_en(scan_en), .gclk(gclk_row));

  always_ff @(posedge gclk_row or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
      last_row <= '0;
    end else begin
      read_row <= read_row_next;
      last_row <= last_row_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      aborted <= 1'b0;
      occupancy <= 2'd0;
      alloc_ptr <= 2'd0;
      head_ptr <= 2'd0;
      mem_read <= 1'b0;
      ring_read <= 1'b0;
      read_entry <= 2'd0;
    end else begin
      phase <= ~phase;
      mem_read <= issue;
      ring_read <= issue & ring_needed;
      if (frame_start) begin
        aborted <= 1'b0;
        occupancy <= 2'd0;
        alloc_ptr <= 2'd0;
        head_ptr <= 2'd0;
      end else begin
        occupancy <= occupancy_after_pop + {1'b0, issue};
        if (abort)
          aborted <= 1'b1;
        if (issue) begin
          read_entry <= alloc_ptr;
          alloc_ptr <= (alloc_ptr == 2'd2) ? 2'd0 : alloc_ptr + 2'd1;
        end
        if (pop)
          head_ptr <= (head_ptr == 2'd2) ? 2'd0 : head_ptr + 2'd1;
      end
    end
  end

  // Each pointer gate also opens in reset, because a simulation can start
  // with the synchronized reset already low, and the pointer then takes its
  // reset value only on a clock edge.
  assign read_word_load = frame_start | issue | ~rst_n;

  hdr_clock_gate u_gate_read_word (.clk(clk), .enable(read_word_load), .scan_en(scan_en), .gclk(gclk_read_word));

  always_ff @(posedge gclk_read_word or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else if (frame_start | (read_word == words_last))
      read_word <= '0;
    else
      read_word <= read_word + 1'b1;
  end

  // The gate drops the ring term of issue and takes slot_enable for
  // slot_valid, so its enable is a cover of issue made from flops alone.
  assign read_allowed = reading & ~phase & ((occupancy != 2'd3) | (slot_enable & slot_odd));

  hdr_clock_gate u_gate_read (.clk(clk), .enable(read_allowed), .scan_en(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    if (issue) begin
      read_address <= read_word;
      ring_read_address <= ring_read_ptr;
    end
  end

  // capture two edges after the read, write-back of the delay rows one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_ring <= 1'b0;
      capture_valid <= 1'b0;
      capture_ring <= 1'b0;
      capture_enable <= '0;
      capture_ring_enable <= '0;
      delay_write <= 1'b0;
      address_shift <= 1'b0;
      entry_valid <= '0;
    end else begin
      address_shift <= issue | mem_read | pass_valid;
      pass_valid <= mem_read;
      pass_ring <= ring_read;
      capture_valid <= pass_valid;
      capture_ring <= pass_ring;
      delay_write <= capture_valid & capture_ring;
      for (int i = 0; i < ENTRIES; i++) begin
        capture_enable[i] <= pass_valid & (pass_entry == i[1:0]);
        capture_ring_enable[i] <= pass_ring & (pass_entry == i[1:0]);
      end
      if (frame_start) begin
        entry_valid <= '0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (capture_enable[i])
            entry_valid[i] <= 1'b1;
          else if (pop & (head_ptr == i[1:0]))
            entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // The previous-code row skips the delay writes of read row 0. Such a write
  // carries the codes of row -1, read from pixel and code delay words that
  // nothing may have written since power-up, and its word is read again only
  // in row 1, where the motion window takes row 0's codes in place of row
  // -1's (slot_top). Bit k of row_zero is high in the k-th cycle after an
  // issue from row 0, so bit 4 lines up with that read's write.
  always_ff @(posedge clk)
    row_zero <= {row_zero[3:1], read_row == '0};

  assign prev_write = delay_write & ~row_zero[4];

  always_ff @(posedge clk) begin
    pass_entry <= read_entry;
    capture_entry <= pass_entry;
    delay_write_entry <= capture_entry;
  end

  // Each address stage can only change in the cycle after the stage before
  // it took a new read address, so the stages share one gate that is open
  // while any of mem_read, pass_valid and capture_valid is high. The entry
  // indices stay on the free clock because they leave reset at zero.
  hdr_clock_gate u_gate_address (.clk(clk), .enable(address_shift), .scan_en(scan_en), .gclk(gclk_address));

  always_ff @(posedge gclk_address) begin
    pass_address <= read_address;
    capture_address <= pass_address;
    delay_write_address <= capture_address;
  end

  // word registers, one gate per group of at most 64 flops
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic gclk_ring_low;
    logic gclk_ring_high;
    logic gclk_acc_low;
    logic gclk_acc_high;
    logic gclk_pixcode;
    logic gclk_prev;

    hdr_clock_gate u_gate_ring_low  (.clk(clk), .enable(capture_ring_enable[i]), .scan_en(scan_en), .gclk(gclk_ring_low));
    hdr_clock_gate u_gate_ring_high (.clk(clk), .enable(capture_ring_enable[i]), .scan_en(scan_en), .gclk(gclk_ring_high));
    hdr_clock_gate u_gate_acc_low   (.clk(clk), .enable(capture_enable[i]), .scan_en(scan_en), .gclk(gclk_acc_low));
    hdr_clock_gate u_gate_acc_high  (.clk(clk), .enable(capture_enable[i]), .scan_en(scan_en), .gclk(gclk_acc_high));
    hdr_clock_gate u_gate_pixcode   (.clk(clk), .enable(capture_enable[i]), .scan_en(scan_en), .gclk(gclk_pixcode));
    hdr_clock_gate u_gate_prev      (.clk(clk), .enable(capture_enable[i]), .scan_en(scan_en), .gclk(gclk_prev));

    logic [63:0] ring_low;
    logic [63:0] ring_high;
    logic [63:0] acc_low;
    logic [63:0] acc_high;
    logic [63:0] pixcode;
    logic [15:0] prev;

    always_ff @(posedge gclk_ring_low)
      ring_low <= ring_data[63:0];

    always_ff @(posedge gclk_ring_high)
      ring_high <= ring_data[127:64];

    always_ff @(posedge gclk_acc_low)
      acc_low <= acc_data[63:0];

    always_ff @(posedge gclk_acc_high)
      acc_high <= acc_data[127:64];

    always_ff @(posedge gclk_pixcode)
      pixcode <= pixcode_data;

    always_ff @(posedge gclk_prev)
      prev <= prev_data;

    assign entry_ring_low[i] = ring_low;
    assign entry_ring_high[i] = ring_high;
    assign entry_acc_low[i] = acc_low;
    assign entry_acc_high[i] = acc_high;
    assign entry_pixcode[i] = pixcode;
    assign entry_prev[i] = prev;
  end

  assign word_ready = (head_ptr == 2'd0) ? entry_valid[0] : (head_ptr == 2'd1) ? entry_valid[1] : entry_valid[2];

  // prefetch ring, filled by the reader in every cycle without a ring read
  assign pf_wready = ~ring_read;
  assign ring_write = pf_wvalid & pf_wready;
  assign pf_release = ring_read;

  assign ring_read_load = frame_start | (issue & ring_needed) | ~rst_n;
  assign ring_write_load = frame_start | ring_write | ~rst_n;
  assign first_row_write = ring_write & ~first_row_ready;
  assign ring_written_load = frame_start | first_row_write | ~rst_n;

  hdr_clock_gate u_gate_ring_read    (.clk(clk), .enable(ring_read_load), .scan_en(scan_en), .gclk(gclk_ring_read));
  hdr_clock_gate u_gate_ring_write   (.clk(clk), .enable(ring_write_load), .scan_en(scan_en), .gclk(gclk_ring_write));
  hdr_clock_gate u_gate_ring_written (.clk(clk), .enable(ring_written_load), .scan_en(scan_en), .gclk(gclk_ring_written));

  always_ff @(posedge gclk_ring_read or negedge rst_n) begin
    if (!rst_n)
      ring_read_ptr <= '0;
    else if (frame_start)
      ring_read_ptr <= '0;
    else
      ring_read_ptr <= ring_read_ptr + 1'b1;
  end

  always_ff @(posedge gclk_ring_write or negedge rst_n) begin
    if (!rst_n)
      ring_write_ptr <= '0;
    else if (frame_start)
      ring_write_ptr <= '0;
    else
      ring_write_ptr <= ring_write_ptr + 1'b1;
  end

  always_ff @(posedge gclk_ring_written or negedge rst_n) begin
    if (!rst_n)
      ring_written <= '0;
    else if (frame_start)
      ring_written <= '0;
    else
      ring_written <= ring_written + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      first_row_ready <= 1'b0;
    end else if (frame_start) begin
      ring_count <= '0;
      first_row_ready <= 1'b0;
    end else begin
      ring_count <= ring_count + COUNT_BITS'(ring_write) - COUNT_BITS'(issue & ring_needed);
      if (first_row_write & (ring_written == words_last))
        first_row_ready <= 1'b1;
    end
  end

  // macros, 512 or 1,024 words as the row needs
  logic [ADDRESS_BITS-1:0] ring_address;
  logic [ADDRESS_BITS-1:0] delay_address;
  logic [ADDRESS_BITS-1:0] pixcode_address;

  assign ring_address = ring_read ? ring_read_address : ring_write_ptr;
  assign delay_address = mem_read ? read_address : delay_write_address;
  assign pixcode_address = mem_read ? read_address : pixcode_write_address;

  if (RING_WORDS > 512) begin : gen_macros
    hdr_sram_1024x64 u_prefetch_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (ring_read),
      .write      (ring_write),
      .address    (ring_address),
      .write_data (pf_wdata[63:0]),
      .read_data  (ring_data[63:0])
    );

    hdr_sram_1024x64 u_prefetch_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (ring_read),
      .write      (ring_write),
      .address    (ring_address),
      .write_data (pf_wdata[127:64]),
      .read_data  (ring_data[127:64])
    );

    hdr_sram_1024x64 u_acc_delay_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (delay_write),
      .address    (delay_address),
      .write_data (delay_write_ring[63:0]),
      .read_data  (acc_data[63:0])
    );

    hdr_sram_1024x64 u_acc_delay_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (delay_write),
      .address    (delay_address),
      .write_data (delay_write_ring[127:64]),
      .read_data  (acc_data[127:64])
    );

    hdr_sram_1024x64 u_pixcode_delay (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (pixcode_write),
      .address    (pixcode_address),
      .write_data (pixcode_buffer),
      .read_data  (pixcode_data)
    );

    hdr_sram_1024x16 u_prev_code (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (prev_write),
      .address    (delay_address),
      .write_data (delay_write_codes),
      .read_data  (prev_data)
    );
  end else begin : gen_macros
    hdr_sram_512x64 u_prefetch_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (ring_read),
      .write      (ring_write),
      .address    (ring_address),
      .write_data (pf_wdata[63:0]),
      .read_data  (ring_data[63:0])
    );

    hdr_sram_512x64 u_prefetch_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (ring_read),
      .write      (ring_write),
      .address    (ring_address),
      .write_data (pf_wdata[127:64]),
      .read_data  (ring_data[127:64])
    );

    hdr_sram_512x64 u_acc_delay_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (delay_write),
      .address    (delay_address),
      .write_data (delay_write_ring[63:0]),
      .read_data  (acc_data[63:0])
    );

    hdr_sram_512x64 u_acc_delay_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (delay_write),
      .address    (delay_address),
      .write_data (delay_write_ring[127:64]),
      .read_data  (acc_data[127:64])
    );

    hdr_sram_512x64 u_pixcode_delay (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (pixcode_write),
      .address    (pixcode_address),
      .write_data (pixcode_buffer),
      .read_data  (pixcode_data)
    );

    hdr_sram_512x16 u_prev_code (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (mem_read),
      .write      (prev_write),
      .address    (delay_address),
      .write_data (delay_write_codes),
      .read_data  (prev_data)
    );
  end

  // operands of the admitted beat
  always_comb begin
    case (head_ptr)
      2'd0: begin
        head_ring = {entry_ring_high[0], entry_ring_low[0]};
        head_acc = {entry_acc_high[0], entry_acc_low[0]};
        head_pixcode = entry_pixcode[0];
        head_prev = entry_prev[0];
      end
      2'd1: begin
        head_ring = {entry_ring_high[1], entry_ring_low[1]};
        head_acc = {entry_acc_high[1], entry_acc_low[1]};
        head_pixcode = entry_pixcode[1];
        head_prev = entry_prev[1];
      end
      default: begin
        head_ring = {entry_ring_high[2], entry_ring_low[2]};
        head_acc = {entry_acc_high[2], entry_acc_low[2]};
        head_pixcode = entry_pixcode[2];
        head_prev = entry_prev[2];
      end
    endcase
  end

  // prefetched word and codes written back to the delay rows
  always_comb begin
    case (delay_write_entry)
      2'd0: begin
        delay_write_ring = {entry_ring_high[0], entry_ring_low[0]};
        delay_write_codes = entry_pixcode[0][63:48];
      end
      2'd1: begin
        delay_write_ring = {entry_ring_high[1], entry_ring_low[1]};
        delay_write_codes = entry_pixcode[1][63:48];
      end
      default: begin
        delay_write_ring = {entry_ring_high[2], entry_ring_low[2]};
        delay_write_codes = entry_pixcode[2][63:48];
      end
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_operand
    logic        gclk_blend;
    logic [11:0] pixel;
    logic [31:0] word;

    assign code_acc[l*24 +: 24] = head_ring[slot_odd*64 + l*32 +: 24];
    assign code_row[l*4 +: 4] = head_pixcode[48 + slot_odd*8 + l*4 +: 4];
    assign code_prev[l*4 +: 4] = head_prev[slot_odd*8 + l*4 +: 4];

    // delayed row data of the admitted beat, taken by the blend lane in the
    // next slot
    hdr_clock_gate u_gate_blend (.clk(clk), .enable(slot_enable), .scan_en(scan_en), .gclk(gclk_blend));

    always_ff @(posedge gclk_blend) begin
      if (slot_valid) begin
        pixel <= head_pixcode[slot_odd*24 + l*12 +: 12];
        word <= head_acc[slot_odd*64 + l*32 +: 32];
      end
    end

    assign blend_pixel[l*12 +: 12] = pixel;
    assign blend_word[l*32 +: 32] = word;
  end

  // raw pixels follow their beat until the codes leave the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_odd <= '0;
      hold_load <= 1'b0;
      buffer_load <= 1'b0;
    end else begin
      stage_odd <= {stage_odd[DELAY-1:1], slot_odd};
      hold_load <= stage_real[DELAY-1] & ~stage_odd[DELAY-1];
      buffer_load <= stage_real[DELAY-1] & stage_odd[DELAY-1];
    end
  end

  // real beats from the motion window's chain
  assign stage_real = real_stages;

  assign stage_pixel[0] = pixel_pair;

  for (genvar k = 1; k <= DELAY; k++) begin : gen_stage
    logic        gclk_stage;
    logic        stage_enable;
    logic [23:0] pixel;

    if (k == 1) begin : gen_first
      assign stage_enable = slot_enable;
    end else begin : gen_later
      assign stage_enable = stage_real[k-1];
    end

    hdr_clock_gate u_gate (.clk(clk), .enable(stage_enable), .scan_en(scan_en), .gclk(gclk_stage));

    if (k == 1) begin : gen_load_first
      always_ff @(posedge gclk_stage)
        if (slot_real)
          pixel <= stage_pixel[k-1];
    end else begin : gen_load_later
      always_ff @(posedge gclk_stage)
        pixel <= stage_pixel[k-1];
    end

    assign stage_pixel[k] = pixel;
  end

  logic gclk_hold;
  logic gclk_buffer;

  hdr_clock_gate u_gate_hold   (.clk(clk), .enable(hold_load), .scan_en(scan_en), .gclk(gclk_hold));
  hdr_clock_gate u_gate_buffer (.clk(clk), .enable(buffer_load), .scan_en(scan_en), .gclk(gclk_buffer));

  always_ff @(posedge gclk_hold) begin
    hold_pixel <= stage_pixel[DELAY];
    hold_code <= lane_code;
  end

  always_ff @(posedge gclk_buffer)
    pixcode_buffer <= {lane_code, hold_code, stage_pixel[DELAY], hold_pixel};

  assign pixcode_write = pixcode_pending & ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixcode_pending <= 1'b0;
    end else begin
      pixcode_pending <= buffer_load | (pixcode_pending & ~pixcode_write);
    end
  end

  assign pixcode_address_load = frame_start | pixcode_write | ~rst_n;

  hdr_clock_gate u_gate_pixcode_address (.clk(clk), .enable(pixcode_address_load), .scan_en(scan_en), .gclk(gclk_pixcode_address));

  always_ff @(posedge gclk_pixcode_address or negedge rst_n) begin
    if (!rst_n)
      pixcode_write_address <= '0;
    else if (frame_start | (pixcode_write_address == words_last))
      pixcode_write_address <= '0;
    else
      pixcode_write_address <= pixcode_write_address + 1'b1;
  end

  assign cache_idle = ~(mem_read | pass_valid | capture_valid | delay_write
                      | pixcode_pending | hold_load | buffer_load | (|stage_real));

endmodule
