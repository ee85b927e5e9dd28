module hdr_blend_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [12:1] stage_valid,
  input  logic [11:0] in_pixel,
  input  logic [31:0] in_acc_word,
  input  logic [15:0] exposure,
  input  logic [12:0] sat_threshold,
  input  logic [3:0]  in_motion_bin,
  output logic [5:0]  alpha_index,
  input  logic [9:0]  alpha_value,
  output logic        out_valid,
  output logic [31:0] out_word
);

  // stage valids, which are also the gate enables
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;
  logic valid_s7;
  logic valid_s8;
  logic valid_s9;
  logic valid_s10;
  logic valid_s11;
  logic valid_s12;

  // valid and not saturated, for the multiplier registers
  (* keep *) logic blend_s7;
  (* keep *) logic blend_s8;
  (* keep *) logic blend_s9;
  (* keep *) logic blend_s10;

  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;
  logic clk_s6;
  logic clk_s7;
  logic clk_s8;
  logic clk_s8_blend;
  logic clk_s9;
  logic clk_s9_blend;
  logic clk_s10;
  logic clk_s10_blend;
  logic clk_s11;
  logic clk_s11_blend;
  logic clk_s12;

  logic [11:0] pixel_s1;
  logic [23:0] acc_s1;
  logic [3:0]  age_s1;

  logic        saturated_s2;
  logic [23:0] acc_s2;
  logic [3:0]  age_s2;

  logic [23:0] normalized_s3;
  logic        saturated_s3;
  logic [23:0] acc_s3;
  logic [3:0]  age_s3;

  logic [23:0] normalized_s4;
  logic        saturated_s4;
  logic [23:0] acc_s4;
  logic [3:0]  age_s4;

  logic [23:0] normalized_s5;
  logic        saturated_s5;
  logic [23:0] acc_s5;
  logic [3:0]  age_s5;

  logic [23:0] normalized_s6;
  logic        saturated_s6;
  logic [23:0] acc_s6;
  logic [3:0]  age_s6;

  logic [23:0] normalized_s7;
  logic        saturated_s7;
  logic [23:0] acc_s7;
  logic [3:0]  age_s7;

  logic signed [24:0] difference_s8;
  logic [9:0]  alpha_s8;
  logic        saturated_s8;
  logic [23:0] acc_s8;
  logic [3:0]  age_s8;
  logic [3:0]  motion_s8;

  logic [33:0] rows [10];
  logic [33:0] first_sum [3];
  logic [33:0] first_carry [3];
  logic [33:0] second_sum [2];
  logic [33:0] second_carry [2];
  logic [33:0] third_sum;
  logic [33:0] third_carry;
  logic [33:0] fourth_sum;
  logic [33:0] fourth_carry;
  logic [33:0] product_sum;
  logic [33:0] product_carry;
  logic [11:0] product_low;
  logic [23:0] product_sum_s9;
  logic [23:0] product_carry_s9;
  logic [1:0]  product_low_s9;
  logic        saturated_s9;
  logic [23:0] acc_s9;
  logic [3:0]  age_s9;
  logic [3:0]  motion_s9;

  logic [23:0] step_s10;
  logic        saturated_s10;
  logic [23:0] acc_s10;
  logic [3:0]  age_s10;
  logic [3:0]  motion_s10;

  logic [23:0] sum_s11;
  logic        saturated_s11;
  logic [23:0] acc_s11;
  logic [3:0]  age_s11;
  logic [3:0]  motion_s11;

  logic [23:0] value_next;
  logic [3:0]  age_next;

  // the stage valids come from the result's chain, shared by both lanes
  assign valid_s1 = stage_valid[1];
  assign valid_s2 = stage_valid[2];
  assign valid_s3 = stage_valid[3];
  assign valid_s4 = stage_valid[4];
  assign valid_s5 = stage_valid[5];
  assign valid_s6 = stage_valid[6];
  assign valid_s7 = stage_valid[7];
  assign valid_s8 = stage_valid[8];
  assign valid_s9 = stage_valid[9];
  assign valid_s10 = stage_valid[10];
  assign valid_s11 = stage_valid[11];
  assign valid_s12 = stage_valid[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s7 <= 1'b0;
      blend_s8 <= 1'b0;
      blend_s9 <= 1'b0;
      blend_s10 <= 1'b0;
    end else begin
      blend_s7 <= valid_s6 && !saturated_s6;
      blend_s8 <= blend_s7;
      blend_s9 <= blend_s8;
      blend_s10 <= blend_s9;
    end
  end

  assign out_valid = valid_s12;

  // stage 1: input register
  hdr_clock_gate gate_s1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    pixel_s1 <= in_pixel;
    acc_s1 <= in_acc_word[23:0];
    age_s1 <= in_acc_word[27:24];
  end

  // stages 2 and 3: gain normalization
  hdr_lane_gain gain (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (valid_s1),
    .result_enable  (valid_s2),
    .pixel          (pixel_s1),
    .exposure       (exposure),
    .normalized     (normalized_s3)
  );

  // stage 2: saturation compare
  hdr_clock_gate gate_s2 (
    .clk     (clk),
    .enable  (valid_s1),
    .scan_en (scan_en),
    .gclk    (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    saturated_s2 <= {1'b0, pixel_s1} >= sat_threshold;
    acc_s2 <= acc_s1;
    age_s2 <= age_s1;
  end

  // stages 3 to 7: wait for the motion bin
  hdr_clock_gate gate_s3 (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    saturated_s3 <= saturated_s2;
    acc_s3 <= acc_s2;
    age_s3 <= age_s2;
  end

  hdr_clock_gate gate_s4 (
    .clk     (clk),
    .enable  (valid_s3),
    .scan_en (scan_en),
    .gclk    (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    normalized_s4 <= normalized_s3;
    saturated_s4 <= saturated_s3;
    acc_s4 <= acc_s3;
    age_s4 <= age_s3;
  end

  hdr_clock_gate gate_s5 (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    normalized_s5 <= normalized_s4;
    saturated_s5 <= saturated_s4;
    acc_s5 <= acc_s4;
    age_s5 <= age_s4;
  end

  hdr_clock_gate gate_s6 (
    .clk     (clk),
    .enable  (valid_s5),
    .scan_en (scan_en),
    .gclk    (clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    normalized_s6 <= normalized_s5;
    saturated_s6 <= saturated_s5;
    acc_s6 <= acc_s5;
    age_s6 <= age_s5;
  end

  hdr_clock_gate gate_s7 (
    .clk     (clk),
    .enable  (valid_s6),
    .scan_en (scan_en),
    .gclk    (clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    normalized_s7 <= normalized_s6;
    saturated_s7 <= saturated_s6;
    acc_s7 <= acc_s6;
    age_s7 <= age_s6;
  end

  // stage 8: alpha table entry and difference
  // The table is read from the motion window's register and the age of
  // stage 7, so that the product can start in stage 9.
  assign alpha_index = {in_motion_bin, age_s7[3:2]};

  hdr_clock_gate gate_s8 (
    .clk     (clk),
    .enable  (valid_s7),
    .scan_en (scan_en),
    .gclk    (clk_s8)
  );

  hdr_clock_gate gate_s8_blend (
    .clk     (clk),
    .enable  (blend_s7),
    .scan_en (scan_en),
    .gclk    (clk_s8_blend)
  );

  always_ff @(posedge clk_s8) begin
    saturated_s8 <= saturated_s7;
    acc_s8 <= acc_s7;
    age_s8 <= age_s7;
    motion_s8 <= in_motion_bin;
  end

  always_ff @(posedge clk_s8_blend) begin
    difference_s8 <= $signed({1'b0, normalized_s7}) - $signed({1'b0, acc_s7});
    alpha_s8 <= alpha_value;
  end

  // stage 9: alpha times difference, kept as a sum and a carry word
  // The ten rows are reduced by carry-save adders, modulo 2^34, which holds
  // the product, and only the carry of the ten low bits with the rounding
  // half is propagated here. value' never leaves the 24-bit range, so bits
  // 33:10 are kept modulo 2^24.
  function automatic logic [33:0] carry_save_sum(input logic [33:0] a, input logic [33:0] b,
                                                 input logic [33:0] c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic logic [33:0] carry_save_carry(input logic [33:0] a, input logic [33:0] b,
                                                   input logic [33:0] c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  for (genvar k = 0; k < 10; k++) begin : gen_row
    assign rows[k] = alpha_s8[k] ? 34'(difference_s8) << k : '0;
  end

  // five levels of carry-save adders for ten rows
  for (genvar g = 0; g < 3; g++) begin : gen_first
    assign first_sum[g] = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign first_carry[g] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end

  assign second_sum[0] = carry_save_sum(first_sum[0], first_carry[0], first_sum[1]);
  assign second_carry[0] = carry_save_carry(first_sum[0], first_carry[0], first_sum[1]);
  assign second_sum[1] = carry_save_sum(first_carry[1], first_sum[2], first_carry[2]);
  assign second_carry[1] = carry_save_carry(first_carry[1], first_sum[2], first_carry[2]);
  assign third_sum = carry_save_sum(second_sum[0], second_carry[0], second_sum[1]);
  assign third_carry = carry_save_carry(second_sum[0], second_carry[0], second_sum[1]);
  assign fourth_sum = carry_save_sum(third_sum, third_carry, second_carry[1]);
  assign fourth_carry = carry_save_carry(third_sum, third_carry, second_carry[1]);
  assign product_sum = carry_save_sum(fourth_sum, fourth_carry, rows[9]);
  assign product_carry = carry_save_carry(fourth_sum, fourth_carry, rows[9]);

  // (a * d + 512) >> 10 takes 0, 1 or 2 from the low bits of the two words
  assign product_low = {2'b00, product_sum[9:0]} + {2'b00, product_carry[9:0]} + 12'd512;

  hdr_clock_gate gate_s9 (
    .clk     (clk),
    .enable  (valid_s8),
    .scan_en (scan_en),
    .gclk    (clk_s9)
  );

  hdr_clock_gate gate_s9_blend (
    .clk     (clk),
    .enable  (blend_s8),
    .scan_en (scan_en),
    .gclk    (clk_s9_blend)
  );

  always_ff @(posedge clk_s9) begin
    saturated_s9 <= saturated_s8;
    acc_s9 <= acc_s8;
    age_s9 <= age_s8;
    motion_s9 <= motion_s8;
  end

  always_ff @(posedge clk_s9_blend) begin
    product_sum_s9 <= product_sum[33:10];
    product_carry_s9 <= product_carry[33:10];
    product_low_s9 <= product_low[11:10];
  end

  // stage 10: the rounded step
  hdr_clock_gate gate_s10 (
    .clk     (clk),
    .enable  (valid_s9),
    .scan_en (scan_en),
    .gclk    (clk_s10)
  );

  hdr_clock_gate gate_s10_blend (
    .clk     (clk),
    .enable  (blend_s9),
    .scan_en (scan_en),
    .gclk    (clk_s10_blend)
  );

  always_ff @(posedge clk_s10) begin
    saturated_s10 <= saturated_s9;
    acc_s10 <= acc_s9;
    age_s10 <= age_s9;
    motion_s10 <= motion_s9;
  end

  always_ff @(posedge clk_s10_blend) begin
    step_s10 <= product_sum_s9 + product_carry_s9 + 24'(product_low_s9);
  end

  // stage 11: accumulator plus step, added modulo 2^24
  hdr_clock_gate gate_s11 (
    .clk     (clk),
    .enable  (valid_s10),
    .scan_en (scan_en),
    .gclk    (clk_s11)
  );

  hdr_clock_gate gate_s11_blend (
    .clk     (clk),
    .enable  (blend_s10),
    .scan_en (scan_en),
    .gclk    (clk_s11_blend)
  );

  always_ff @(posedge clk_s11) begin
    saturated_s11 <= saturated_s10;
    acc_s11 <= acc_s10;
    age_s11 <= age_s10;
    motion_s11 <= motion_s10;
  end

  always_ff @(posedge clk_s11_blend) begin
    sum_s11 <= acc_s10 + step_s10;
  end

  // stage 12: the sum, or hold and age a saturated pixel
  always_comb begin
    if (saturated_s11) begin
      value_next = acc_s11;
      age_next = (age_s11 == 4'd15) ? 4'd15 : age_s11 + 4'd1;
    end else begin
      value_next = sum_s11;
      age_next = 4'd0;
    end
  end

  hdr_clock_gate gate_s12 (
    .clk     (clk),
    .enable  (valid_s11),
    .scan_en (scan_en),
    .gclk    (clk_s12)
  );

  always_ff @(posedge clk_s12) begin
    out_word <= {motion_s11, age_next, value_next};
  end

endmodule
