`timescale 1ns / 1ps

module prev_code_monitor #(
  parameter int ROW_BITS = 11,
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    frame_start,

  input logic                    issue,
  input logic [ROW_BITS-1:0]     read_row,
  input logic [ADDRESS_BITS-1:0] read_word,
  input logic [2:0]              capture_enable,
  input logic [1:0]              head_ptr,

  input logic                    prev_enable,
  input logic                    prev_write,
  input logic                    prev_read,
  input logic [ADDRESS_BITS-1:0] prev_address,
  input logic                    pixcode_enable,
  input logic                    pixcode_write,
  input logic                    pixcode_read,
  input logic [ADDRESS_BITS-1:0] pixcode_address,

  input logic                    slot_enable,
  input logic                    slot_valid,
  input logic                    slot_real,
  input logic                    slot_odd,
  input logic [ROW_BITS-1:0]     row,
  input logic [ADDRESS_BITS:0]   beat,
  input logic [7:0]              code_row,
  input logic [7:0]              code_prev,
  input logic [15:0]             window_codes,

  input logic [6:1]              stage_valid,
  input logic [6:1]              stage_first,
  input logic [6:1]              stage_blend,
  input logic [6:1]              stage_last,
  input logic                    window_load
);

  localparam int WORDS = 2 ** ADDRESS_BITS;
  localparam int NEVER = -1;

  // where a word came from: frame and row of its write, and for a previous-code
  // word also the frame and row of the pixel and code word that it copied
  typedef struct {
    bit valid;
    int frame;
    int row;
    int word;
    int prev_frame;
    int prev_row;
    int prev_source_frame;
    int prev_source_row;
    int pixcode_frame;
    int pixcode_row;
  } read_tag_t;

  int prev_frame [WORDS];
  int prev_row [WORDS];
  int prev_source_frame [WORDS];
  int prev_source_row [WORDS];
  int pixcode_frame [WORDS];
  int pixcode_row [WORDS];

  int frame = 0;
  bit reset_seen = 0;
  bit released = 0;
  read_tag_t issued;
  read_tag_t read_stage [1:3];
  read_tag_t entry [3];
  int pixcode_queue_frame [$];
  int pixcode_queue_row [$];
  int pixcode_queue_word [$];

  bit stage_poison [1:6];
  bit sum_left_poison;
  bit sum_centre_poison;
  bit sum_right_poison;

  int edges = 0;
  int reads = 0;
  int writes = 0;
  int row_zero_writes = 0;
  int pixcode_writes = 0;
  int uses = 0;
  int top_beats = 0;
  int first_beats = 0;
  int blends = 0;
  int failures = 0;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      prev_frame[i] = NEVER;
      prev_row[i] = NEVER;
      prev_source_frame[i] = NEVER;
      prev_source_row[i] = NEVER;
      pixcode_frame[i] = NEVER;
      pixcode_row[i] = NEVER;
    end
    issued.valid = 0;
    for (int k = 1; k <= 3; k++)
      read_stage[k].valid = 0;
    for (int i = 0; i < 3; i++)
      entry[i].valid = 0;
  end

  function automatic string where_from(input int written_frame, input int written_row);
    if (written_frame == NEVER)
      return "never written";
    return $sformatf("written in frame %0d, row %0d", written_frame, written_row);
  endfunction

  function automatic void report(input string message);
    failures++;
    if (failures <= 10)
      $error("prev code check: at %0.3f ns, frame %0d: %s", $realtime, frame, message);
  endfunction

  // Every signal is read as it stood before the edge, because the design's
  // flops take their new values in the region after this block runs.
  always @(posedge clk) begin
    read_tag_t head;
    bit prev_good;
    bit pixcode_good;
    bit poison;
    bit even_poison;
    bit odd_poison;
    int r;
    int word;

    if (rst_n === 1'b0)
      reset_seen = 1;
    else if (rst_n === 1'b1 && reset_seen)
      released = 1;

    if (rst_n !== 1'b1) begin
      issued.valid = 0;
      for (int k = 1; k <= 3; k++)
        read_stage[k].valid = 0;
      for (int i = 0; i < 3; i++)
        entry[i].valid = 0;
      pixcode_queue_frame.delete();
      pixcode_queue_row.delete();
      pixcode_queue_word.delete();
      for (int k = 1; k <= 6; k++)
        stage_poison[k] = 0;
    end else if (released) begin
      edges++;

      // motion window stages and sums, and the bins that a blend takes
      for (int k = 6; k >= 2; k--)
        if (stage_valid[k-1] === 1'b1)
          stage_poison[k] = stage_poison[k-1];
      if (window_load === 1'b1) begin
        if (stage_blend[6] === 1'b1) begin
          even_poison = sum_left_poison | sum_centre_poison | sum_right_poison;
          odd_poison = sum_centre_poison | sum_right_poison
                     | (stage_last[6] === 1'b1 ? sum_right_poison : stage_poison[6]);
          blends++;
          assert (!even_poison && !odd_poison)
          else report("a blended motion bin takes codes of a stale previous-code or pixel and code word");
        end
        if (stage_valid[6] === 1'b1) begin
          sum_left_poison = stage_first[6] === 1'b1 ? stage_poison[6] : sum_right_poison;
          sum_centre_poison = stage_poison[6];
          sum_right_poison = stage_poison[6];
        end
      end

      // admission of a beat into the motion window
      if (slot_enable === 1'b1 && slot_valid === 1'b1) begin
        head = entry[head_ptr];
        r = int'(row);
        word = int'(beat) / 2;
        poison = 0;
        if (!head.valid || head.frame != frame || head.row != r || head.word != word)
          report($sformatf("beat %0d of input row %0d meets read entry %0d holding word %0d of read row %0d of frame %0d%s",
                           beat, r, head_ptr, head.word, head.row, head.frame, head.valid ? "" : ", not captured"));

        // code_row is row r-1 in every row but row 0
        pixcode_good = head.pixcode_frame == frame && head.pixcode_row == r - 1;
        if (r >= 1)
          assert (pixcode_good)
          else report($sformatf("input row %0d, word %0d: pixel and code word %s, not in row %0d of this frame",
                                r, word, where_from(head.pixcode_frame, head.pixcode_row), r - 1));
        if (!pixcode_good)
          poison = 1;

        prev_good = head.prev_frame == frame && head.prev_row == r - 1
                    && head.prev_source_frame == frame && head.prev_source_row == r - 2;
        if (r == 1) begin
          // row -1 takes row 0's codes, so no previous-code word may enter
          top_beats++;
          assert (window_codes === {code_row[7:4], code_row[7:4], code_row[3:0], code_row[3:0]})
          else begin
            poison = 1;
            report($sformatf("input row 1, word %0d: the motion window takes %h for row -1, not row 0's codes %h; the previous-code word was %s",
                             word, {window_codes[15:12], window_codes[7:4]}, code_row,
                             where_from(head.prev_frame, head.prev_row)));
          end
        end else begin
          assert (window_codes === {code_prev[7:4], code_row[7:4], code_prev[3:0], code_row[3:0]})
          else report($sformatf("input row %0d, word %0d: the motion window takes %h, not code_prev %h",
                                r, word, {window_codes[15:12], window_codes[7:4]}, code_prev));
          if (!prev_good)
            poison = 1;
          if (r == 0) begin
            first_beats++;
          end else begin
            assert (prev_good) uses++;
            else report($sformatf("input row %0d, word %0d: previous-code word %s from codes %s, not written in read row %0d from row %0d of this frame",
                                  r, word, where_from(head.prev_frame, head.prev_row),
                                  where_from(head.prev_source_frame, head.prev_source_row), r - 1, r - 2));
          end
        end
        stage_poison[1] = poison;
        if (slot_real === 1'b1 && slot_odd === 1'b1) begin
          pixcode_queue_frame.push_back(frame);
          pixcode_queue_row.push_back(r);
          pixcode_queue_word.push_back(word);
        end
      end

      // entries take the word read two edges earlier
      for (int i = 0; i < 3; i++)
        if (capture_enable[i] === 1'b1) begin
          if (!read_stage[2].valid)
            report($sformatf("read entry %0d captured with no read two edges before", i));
          entry[i] = read_stage[2];
        end

      // previous-code macro
      if (prev_enable !== 1'b0 && prev_write !== 1'b0) begin
        writes++;
        if (prev_enable !== 1'b1 || prev_write !== 1'b1 || $isunknown(prev_address)) begin
          report($sformatf("previous-code write with an unknown pin (A_MEN %b, A_WEN %b, A_ADDR %b)",
                           prev_enable, prev_write, prev_address));
        end else if (!read_stage[3].valid || read_stage[3].word != int'(prev_address)) begin
          report($sformatf("previous-code write of word %0d three edges after no read of it", prev_address));
        end else begin
          if (read_stage[3].row == 0)
            row_zero_writes++;
          prev_frame[prev_address] = read_stage[3].frame;
          prev_row[prev_address] = read_stage[3].row;
          prev_source_frame[prev_address] = read_stage[3].pixcode_frame;
          prev_source_row[prev_address] = read_stage[3].pixcode_row;
        end
      end

      // pixel and code macro, written in the order of the odd beats
      if (pixcode_enable !== 1'b0 && pixcode_write !== 1'b0) begin
        pixcode_writes++;
        if (pixcode_enable !== 1'b1 || pixcode_write !== 1'b1 || $isunknown(pixcode_address)) begin
          report("pixel and code write with an unknown pin");
        end else if (pixcode_queue_word.size() == 0 || pixcode_queue_word[0] != int'(pixcode_address)) begin
          report($sformatf("pixel and code write of word %0d, expected %s", pixcode_address,
                           pixcode_queue_word.size() == 0 ? "none" : $sformatf("word %0d", pixcode_queue_word[0])));
        end else begin
          pixcode_frame[pixcode_address] = pixcode_queue_frame.pop_front();
          pixcode_row[pixcode_address] = pixcode_queue_row.pop_front();
          void'(pixcode_queue_word.pop_front());
        end
      end

      for (int k = 3; k >= 2; k--)
        read_stage[k] = read_stage[k-1];
      read_stage[1].valid = 0;

      // both delay macros are read at the edge after the issue
      if (prev_enable !== 1'b0 && prev_read !== 1'b0 && prev_write !== 1'b1) begin
        reads++;
        if (!issued.valid || $isunknown(prev_address) || issued.word != int'(prev_address) || pixcode_enable !== 1'b1
            || pixcode_read !== 1'b1 || pixcode_address !== prev_address) begin
          report($sformatf("previous-code read of word %b without an issue of it the edge before", prev_address));
        end else begin
          read_stage[1] = issued;
          read_stage[1].prev_frame = prev_frame[prev_address];
          read_stage[1].prev_row = prev_row[prev_address];
          read_stage[1].prev_source_frame = prev_source_frame[prev_address];
          read_stage[1].prev_source_row = prev_source_row[prev_address];
          read_stage[1].pixcode_frame = pixcode_frame[prev_address];
          read_stage[1].pixcode_row = pixcode_row[prev_address];
        end
      end else if (issued.valid) begin
        report($sformatf("issue of word %0d of read row %0d with no read the edge after", issued.word, issued.row));
      end

      issued.valid = issue === 1'b1;
      issued.frame = frame;
      issued.row = int'(read_row);
      issued.word = int'(read_word);
    end

    if (frame_start === 1'b1)
      frame++;
  end

  // the clock period, the shortest time between two rising edges
  realtime last_edge = -1.0;
  realtime period = 0.0;

  always @(posedge clk) begin
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;
  end

  final begin
    $display("prev code check: %0d edges, %0d reads, %0d writes (%0d from read row 0), %0d pixel and code writes, %0d uses checked, %0d beats of row 1, %0d beats of row 0, %0d blends checked, %0d failures",
             edges, reads, writes, row_zero_writes, pixcode_writes, uses, top_beats, first_beats, blends, failures);
    if (period > 0.0)
      $display("prev code check: clock period %0.3f ns", period);
  end

endmodule

// The monitor is bound into the row cache, whose read row and word give its
// widths in every design, and reaches the input stage and the motion window
// through the core, turtledove_hdr, above it. ROW_CACHE_MACROS is the scope
// of the macros in the core, u_row_cache.gen_macros in the parameterized RTL.
`ifndef ROW_CACHE_MACROS
`define ROW_CACHE_MACROS u_row_cache
`endif

bind hdr_row_cache prev_code_monitor #(
  .ROW_BITS     ($bits(read_row)),
  .ADDRESS_BITS ($bits(read_word))
) u_prev_code_monitor (
  .clk             (clk),
  .rst_n           (rst_n),
  .frame_start     (frame_start),
  .issue           (issue),
  .read_row        (read_row),
  .read_word       (read_word),
  .capture_enable  (capture_enable),
  .head_ptr        (head_ptr),
  .prev_enable     (turtledove_hdr.`ROW_CACHE_MACROS.u_prev_code.u_macro.A_MEN),
  .prev_write      (turtledove_hdr.`ROW_CACHE_MACROS.u_prev_code.u_macro.A_WEN),
  .prev_read       (turtledove_hdr.`ROW_CACHE_MACROS.u_prev_code.u_macro.A_REN),
  .prev_address    (turtledove_hdr.`ROW_CACHE_MACROS.u_prev_code.u_macro.A_ADDR),
  .pixcode_enable  (turtledove_hdr.`ROW_CACHE_MACROS.u_pixcode_delay.u_macro.A_MEN),
  .pixcode_write   (turtledove_hdr.`ROW_CACHE_MACROS.u_pixcode_delay.u_macro.A_WEN),
  .pixcode_read    (turtledove_hdr.`ROW_CACHE_MACROS.u_pixcode_delay.u_macro.A_REN),
  .pixcode_address (turtledove_hdr.`ROW_CACHE_MACROS.u_pixcode_delay.u_macro.A_ADDR),
  .slot_enable     (slot_enable),
  .slot_valid      (slot_valid),
  .slot_real       (slot_real),
  .slot_odd        (slot_odd),
  .row             (turtledove_hdr.row_index),
  .beat            (turtledove_hdr.u_input.beat),
  .code_row        (code_row),
  .code_prev       (code_prev),
  .window_codes    (turtledove_hdr.u_window.stage_codes[0]),
  .stage_valid     (turtledove_hdr.u_window.stage_valid),
  .stage_first     (turtledove_hdr.u_window.stage_first),
  .stage_blend     (turtledove_hdr.u_window.stage_blend),
  .stage_last      (turtledove_hdr.u_window.stage_last),
  .window_load     (turtledove_hdr.u_window.window_load)
);
