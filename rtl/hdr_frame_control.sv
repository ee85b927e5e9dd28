module hdr_frame_control #(
  parameter int ROW_BITS = 11
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       head_valid,
  input  logic       head_user,
  input  logic       stray_drop,
  input  logic       fault,
  input  logic       fault_hold,
  input  logic [ROW_BITS-1:0] row_index,
  input  logic       frame_input_done,
  input  logic       flush_done,
  input  logic       reserve_out,
  input  logic       reserve_wb,
  input  logic       completion_pending,

  input  logic       active_run,
  input  logic       active_enable,
  output logic       bank_copy,

  output logic       frame_start,
  output logic       mode_run,
  output logic       mode_flush,
  output logic       mode_between,
  output logic       flush_next,
  output logic       hold_input,
  output logic       drop_head,
  output logic       abort,
  output logic       abort_halt,

  output logic       rd_start,
  output logic       rd_abort,
  input  logic       rd_busy,
  output logic       wr_start,
  input  logic       write_idle,

  input  logic       pipeline_empty,
  input  logic       cache_idle,
  input  logic       out_taken,
  input  logic       wb_push,
  input  logic [4:0] wb_free,
  output logic       out_room,
  output logic       wb_room,

  output logic       evt_drop_disabled,
  output logic       evt_drop_range,
  output logic       evt_frame_error,
  output logic       frame_busy
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    COPY  = 3'd1,
    RUN   = 3'd2,
    FLUSH = 3'd3,
    DRAIN = 3'd4
  } state_t;

  localparam logic [4:0] OUTPUT_DEPTH = 5'd24;

  state_t     state;
  state_t     state_next;
  logic       discard;
  logic       quiet_first;
  logic       quiet_second;
  logic [4:0] out_reserved;
  logic [4:0] wb_reserved;
  logic       wb_push_late;
  logic       drained;
  logic       start_run;
  logic       start_drop;

  assign drained = write_idle & ~rd_busy;
  assign start_run = (state == COPY) & active_run;
  assign start_drop = (state == COPY) & ~active_run;
  assign abort = fault;
  assign abort_halt = (row_index == '0);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (head_valid & head_user & drained)
          state_next = COPY;
      end
      COPY: begin
        state_next = active_run ? RUN : IDLE;
      end
      RUN: begin
        if (fault)
          state_next = abort_halt ? DRAIN : FLUSH;
        else if (frame_input_done)
          state_next = FLUSH;
      end
      FLUSH: begin
        if (flush_done)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (quiet_second & drained)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign bank_copy = (state == IDLE) & (state_next == COPY);
  assign frame_start = start_run;
  assign mode_run = (state == RUN);
  assign mode_flush = (state == FLUSH);
  assign mode_between = (state == IDLE) | (state == FLUSH) | (state == DRAIN);
  assign flush_next = (state_next == FLUSH);
  assign hold_input = ((state == FLUSH) | (state == DRAIN)) & ~discard;
  assign drop_head = start_drop;
  assign frame_busy = (state == RUN) | (state == FLUSH) | (state == DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      discard <= 1'b0;
      quiet_first <= 1'b0;
      quiet_second <= 1'b0;
      rd_start <= 1'b0;
      wr_start <= 1'b0;
      rd_abort <= 1'b0;
      evt_drop_disabled <= 1'b0;
      evt_drop_range <= 1'b0;
      evt_frame_error <= 1'b0;
    end else begin
      state <= state_next;
      quiet_first <= (state == DRAIN) & pipeline_empty & cache_idle & ~completion_pending;
      quiet_second <= quiet_first & (state == DRAIN);
      rd_start <= start_run;
      wr_start <= start_run;
      rd_abort <= fault;
      evt_drop_disabled <= start_drop & ~active_enable;
      evt_drop_range <= start_drop & active_enable;
      evt_frame_error <= fault | (stray_drop & ~discard & active_run);

      // beats of a dropped or broken frame are discarded up to the next tuser
      if ((fault & ~fault_hold) | start_drop)
        discard <= 1'b1;
      else if (head_valid & head_user & (state != RUN))
        discard <= 1'b0;
    end
  end

  // output and write-back reservations
  assign out_room = (out_reserved < OUTPUT_DEPTH);
  assign wb_room = (wb_reserved < wb_free);

  // a pushed word stays counted for one more cycle, so that the space check
  // holds whether or not wb_free already shows the push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_reserved <= 5'd0;
      wb_reserved <= 5'd0;
      wb_push_late <= 1'b0;
    end else begin
      out_reserved <= out_reserved + {4'd0, reserve_out} - {4'd0, out_taken};
      wb_reserved <= wb_reserved + {4'd0, reserve_wb} - {4'd0, wb_push_late};
      wb_push_late <= wb_push;
    end
  end

endmodule
