module hdr_input_stage #(
  parameter int ROW_BITS = 11,
  parameter int BEAT_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [BEAT_BITS-1:0] last_beat_index,
  input  logic [ROW_BITS-1:0]  last_row_index,

  input  logic        frame_start,
  input  logic        mode_run,
  input  logic        mode_flush,
  input  logic        mode_between,
  input  logic        flush_next,
  input  logic        hold_input,
  input  logic        drop_head,
  input  logic        first_row_ready,
  input  logic        word_ready,
  input  logic        out_room,
  input  logic        wb_room,

  output logic        head_valid,
  output logic        head_user,
  output logic [23:0] pixel_pair,

  output logic        slot_enable,
  output logic        slot_valid,
  output logic        slot_real,
  output logic        slot_first,
  output logic        slot_odd,
  output logic        slot_top,
  output logic [ROW_BITS-1:0] row_index,

  output logic        blend_valid,
  output logic        blend_user,
  output logic        blend_last,
  output logic        blend_odd,
  output logic        completion_pending,

  output logic        reserve_out,
  output logic        reserve_wb,

  output logic        frame_input_done,
  output logic        flush_done,
  output logic        fault,
  output logic        fault_hold,
  output logic        stray_drop
);

  logic [23:0] head_data;
  logic        head_last;
  logic        second_valid;
  logic [23:0] second_data;
  logic        second_user;
  logic        second_last;

  logic [ROW_BITS-1:0]  row;
  logic [BEAT_BITS-1:0] beat;
  logic        completion;

  logic        pop;
  logic        drop;
  logic        head_kept;
  logic        second_kept;
  logic        second_pushed;
  logic        head_valid_next;
  logic        second_valid_next;
  logic        ready_pushed;
  logic        ready_kept;

  logic        beat_first;
  logic        beat_last;
  logic        row_nonzero;
  logic        need_out;
  logic        need_wb;
  logic        room;
  logic        fault_user;
  logic        fault_early;
  logic        fault_late;
  logic        admit_real;
  logic        admit_virtual;

  logic        head_load;
  logic        head_from_second;
  logic        second_load;
  logic        count_load;
  logic        gclk_head;
  logic        gclk_second;
  logic        gclk_count;

  // position in the frame
  assign beat_first = (beat == '0);
  assign beat_last = (beat == last_beat_index);
  assign row_nonzero = (row != '0);
  assign row_index = row;

  // checks of the head beat against the counts
  assign fault_user = head_user & ~(beat_first & ~row_nonzero);
  assign fault_early = head_last & ~beat_last;
  assign fault_late = ~head_last & beat_last;
  assign fault = mode_run & head_valid & (fault_user | fault_early | fault_late);
  assign fault_hold = fault_user;

  // admission
  assign need_out = row_nonzero;
  assign need_wb = row_nonzero & beat[0];
  assign room = word_ready & (~need_out | out_room) & (~need_wb | wb_room);
  assign admit_real = mode_run & first_row_ready & head_valid & ~fault & room;
  assign admit_virtual = mode_flush & room;

  assign slot_valid = admit_real | admit_virtual;
  assign slot_real = admit_real;
  assign slot_first = beat_first;
  assign slot_odd = beat[0];
  assign slot_top = (row == ROW_BITS'(1));

  assign reserve_out = slot_valid & need_out;
  assign reserve_wb = slot_valid & need_wb;

  // the blend path runs one beat behind, and a row's last output beat is
  // completed in the cycle after the row's last beat
  assign blend_valid = (slot_valid & row_nonzero & ~beat_first) | completion;
  assign blend_user = slot_valid & slot_top & (beat == BEAT_BITS'(1));
  assign blend_last = completion;
  assign blend_odd = completion | ~beat[0];
  assign completion_pending = completion;

  assign frame_input_done = admit_real & beat_last & (row == last_row_index);
  assign flush_done = admit_virtual & beat_last;

  // drops
  assign stray_drop = mode_between & head_valid & ~head_user;
  assign drop = head_valid & ((fault & ~fault_user) | stray_drop | drop_head);
  assign pop = admit_real | drop;

  // skid buffer
  // Each next state is formed from flops for a cycle with and without a
  // pushed beat, and s_axis_tvalid, with the registered ready, selects or
  // gates it through one gate.
  assign head_kept = pop ? second_valid : head_valid;
  assign second_kept = ~pop & second_valid;
  assign second_pushed = s_axis_tready ? head_kept : second_kept;
  assign ready_kept = ~(head_kept & second_kept) & ~hold_input;
  assign ready_pushed = ~(s_axis_tready & head_kept) & ready_kept;

  assign head_valid_next = (s_axis_tvalid & s_axis_tready) | head_kept;
  assign second_valid_next = s_axis_tvalid ? second_pushed : second_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      slot_enable <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      s_axis_tready <= s_axis_tvalid ? ready_pushed : ready_kept;
      slot_enable <= (s_axis_tvalid & s_axis_tready) | head_kept | flush_next;
    end
  end

  assign head_load = (s_axis_tvalid & s_axis_tready & (pop | ~head_valid)) | (pop & second_valid);
  assign head_from_second = pop & second_valid;
  assign second_load = s_axis_tvalid & s_axis_tready & (head_valid & ~pop | second_valid);

  hdr_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    if (head_from_second) begin
      head_data <= second_data;
      head_user <= second_user;
      head_last <= second_last;
    end else begin
      head_data <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
      head_user <= s_axis_tuser;
      head_last <= s_axis_tlast;
    end
  end

  hdr_clock_gate u_gate_second (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (gclk_second)
  );

  always_ff @(posedge gclk_second) begin
    second_data <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
    second_user <= s_axis_tuser;
    second_last <= s_axis_tlast;
  end

  assign pixel_pair = head_data;

  // row and column counters
  // The gate also opens in reset, because a simulation can start with the
  // synchronized reset already low, and the counters then take their reset
  // value only on a clock edge.
  assign count_load = frame_start | slot_valid | ~rst_n;

  hdr_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion <= 1'b0;
    end else begin
      completion <= slot_valid & beat_last & row_nonzero;
    end
  end

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      beat <= '0;
    end else if (frame_start) begin
      row <= '0;
      beat <= '0;
    end else if (beat_last) begin
      row <= row + 1'b1;
      beat <= '0;
    end else begin
      beat <= beat + 1'b1;
    end
  end

endmodule
