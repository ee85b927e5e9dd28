module hdr_motion_window #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               slot_enable,
  input  logic               slot_valid,
  input  logic               slot_real,
  input  logic               slot_first,
  input  logic               slot_top,
  input  logic [LANES*4-1:0] code_row,
  input  logic [LANES*4-1:0] code_prev,
  input  logic [6:1]         blend_stages,
  input  logic               blend_last,

  input  logic [LANES*4-1:0] lane_code,
  output logic [LANES*4-1:0] motion_bin,
  output logic [6:1]         real_stages
);

  localparam int DEPTH = 6;

  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_real;
  logic [DEPTH:1] stage_first;
  logic [DEPTH:1] stage_blend;
  logic [DEPTH:1] stage_last;
  logic           window_load;
  logic           chain_load;
  logic           gclk_chain;

  logic [LANES*8-1:0] stage_codes [DEPTH+1];

  logic [5:0] column_sum [LANES];
  logic [5:0] sum_left;
  logic [5:0] sum_centre;
  logic [5:0] sum_right;
  logic [7:0] motion_even;
  logic [7:0] motion_odd;
  logic [3:0] bin_even;
  logic [3:0] bin_odd;

  // row -1 takes the codes of row 0
  for (genvar l = 0; l < LANES; l++) begin : gen_entry
    assign stage_codes[0][l*8 +: 4] = code_row[l*4 +: 4];
    assign stage_codes[0][l*8 + 4 +: 4] = slot_top ? code_row[l*4 +: 4] : code_prev[l*4 +: 4];
  end

  // The valid, real and last chains hold zeros while nothing is in flight,
  // so their gate stays shut then. The first-column flag is read only with
  // its stage valid, so it may keep a stale value meanwhile.
  assign chain_load = slot_valid | blend_last | (|stage_valid) | (|stage_last);

  hdr_clock_gate u_gate_chain (.clk(clk), .enable(chain_load), .scan_en(scan_en), .gclk(gclk_chain));

  always_ff @(posedge gclk_chain or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_real <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], slot_valid};
      stage_real <= {stage_real[DEPTH-1:1], slot_real};
      stage_first <= {stage_first[DEPTH-1:1], slot_first};
      stage_last <= {stage_last[DEPTH-1:1], blend_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_load <= 1'b0;
    else
      window_load <= stage_valid[DEPTH-1] | stage_blend[DEPTH-1];
  end

  // the blend valids are the result's chain, and the real-beat chain serves
  // the lanes and the row cache too
  assign stage_blend = blend_stages;
  assign real_stages = stage_real;

  // codes of rows r and r-1 travel with the beat to stage 6
  for (genvar k = 1; k <= DEPTH; k++) begin : gen_stage
    logic               gclk_stage;
    logic               stage_enable;
    logic [LANES*8-1:0] codes;

    if (k == 1) begin : gen_first
      assign stage_enable = slot_enable;
    end else begin : gen_later
      assign stage_enable = stage_valid[k-1];
    end

    hdr_clock_gate u_gate (.clk(clk), .enable(stage_enable), .scan_en(scan_en), .gclk(gclk_stage));

    if (k == 1) begin : gen_load_first
      always_ff @(posedge gclk_stage)
        if (slot_valid)
          codes <= stage_codes[k-1];
    end else begin : gen_load_later
      always_ff @(posedge gclk_stage)
        codes <= stage_codes[k-1];
    end

    assign stage_codes[k] = codes;
  end

  // column sums, and row r+1 taken as row r where no input came
  for (genvar l = 0; l < LANES; l++) begin : gen_column
    logic [3:0] below;

    assign below = stage_real[DEPTH] ? lane_code[l*4 +: 4] : stage_codes[DEPTH][l*8 +: 4];
    assign column_sum[l] = {2'd0, stage_codes[DEPTH][l*8 +: 4]}
                         + {2'd0, stage_codes[DEPTH][l*8 + 4 +: 4]}
                         + {2'd0, below};
  end

  // window sums of the output beat one behind, column W taken as column W-1
  assign motion_even = {2'd0, sum_left} + {2'd0, sum_centre} + {2'd0, sum_right};
  assign motion_odd = {2'd0, sum_centre} + {2'd0, sum_right}
                    + {2'd0, (stage_last[DEPTH] ? sum_right : column_sum[0])};
  assign bin_even = (motion_even[7:3] > 5'd15) ? 4'd15 : motion_even[6:3];
  assign bin_odd = (motion_odd[7:3] > 5'd15) ? 4'd15 : motion_odd[6:3];

  logic gclk_window;

  hdr_clock_gate u_gate_window (.clk(clk), .enable(window_load), .scan_en(scan_en), .gclk(gclk_window));

  always_ff @(posedge gclk_window) begin
    if (stage_blend[DEPTH])
      motion_bin <= {bin_odd, bin_even};
    if (stage_valid[DEPTH]) begin
      sum_left <= stage_first[DEPTH] ? column_sum[0] : sum_right;
      sum_centre <= column_sum[0];
      sum_right <= column_sum[1];
    end
  end

endmodule
