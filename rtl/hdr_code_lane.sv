module hdr_code_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [6:1]  stage_valid,
  input  logic [11:0] in_pixel,
  input  logic [23:0] in_acc,
  input  logic [15:0] exposure,
  output logic [4:0]  noise_index,
  input  logic [15:0] noise_base,
  input  logic [15:0] noise_slope,
  output logic        out_valid,
  output logic [3:0]  out_code
);

  // stage valids, which are also the gate enables
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;

  logic clk_s1;
  logic clk_s2;
  logic clk_s3_slope;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;

  logic [11:0] pixel_s1;
  logic [23:0] acc_s1;

  logic [15:0] base_s2;
  logic [15:0] slope_s2;
  logic [23:0] acc_s2;

  logic [23:0] normalized_s3;
  logic [15:0] base_s3;
  logic [23:0] acc_s3;
  logic signed [21:0] slope_low;
  logic signed [20:0] slope_high;
  logic signed [15:0] slope_low_s3;
  logic signed [20:0] slope_high_s3;

  logic signed [23:0] interpolation;
  logic signed [18:0] inverse_sigma;
  logic [23:0] difference_s4;
  logic [15:0] inverse_sigma_s4;

  logic [31:0] scaled_low;
  logic [31:0] scaled_high;
  logic [23:0] scaled_low_s5;
  logic [31:0] scaled_high_s5;

  logic [32:0] scaled_sum;

  // Both lanes and the row cache share one chain of stage valids, kept in
  // the motion window, since a chain of their own in each unit toggled at
  // every beat of a sparse stream.
  assign valid_s1 = stage_valid[1];
  assign valid_s2 = stage_valid[2];
  assign valid_s3 = stage_valid[3];
  assign valid_s4 = stage_valid[4];
  assign valid_s5 = stage_valid[5];
  assign valid_s6 = stage_valid[6];

  assign out_valid = valid_s6;

  // stage 1: input register
  hdr_clock_gate gate_s1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    pixel_s1 <= in_pixel;
    acc_s1 <= in_acc;
  end

  assign noise_index = acc_s1[23:19];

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

  // stage 2: noise table entry
  hdr_clock_gate gate_s2 (
    .clk     (clk),
    .enable  (valid_s1),
    .scan_en (scan_en),
    .gclk    (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    base_s2 <= noise_base;
    slope_s2 <= noise_slope;
    acc_s2 <= acc_s1;
  end

  // stage 3: slope times fraction in two parts
  assign slope_low = $signed(slope_s2) * $signed({1'b0, acc_s2[13:8]});
  assign slope_high = $signed(slope_s2) * $signed({1'b0, acc_s2[18:14]});

  hdr_clock_gate gate_s3_slope (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (clk_s3_slope)
  );

  hdr_clock_gate gate_s3 (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (clk_s3)
  );

  // bits 5:0 of the low part never carry into the rounding bit
  always_ff @(posedge clk_s3_slope) begin
    slope_low_s3 <= slope_low[21:6];
    slope_high_s3 <= slope_high;
  end

  always_ff @(posedge clk_s3) begin
    base_s3 <= base_s2;
    acc_s3 <= acc_s2;
  end

  // stage 4: inverse sigma and absolute difference
  assign interpolation = 24'(slope_high_s3) + 24'(slope_low_s3) + $signed({3'b000, base_s3, 5'b10000});
  assign inverse_sigma = interpolation[23:5];

  hdr_clock_gate gate_s4 (
    .clk     (clk),
    .enable  (valid_s3),
    .scan_en (scan_en),
    .gclk    (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    if (normalized_s3 >= acc_s3) begin
      difference_s4 <= normalized_s3 - acc_s3;
    end else begin
      difference_s4 <= acc_s3 - normalized_s3;
    end
    if (inverse_sigma < 0) begin
      inverse_sigma_s4 <= 16'h0000;
    end else if (inverse_sigma > 19'sd65535) begin
      inverse_sigma_s4 <= 16'hFFFF;
    end else begin
      inverse_sigma_s4 <= inverse_sigma[15:0];
    end
  end

  // stage 5: difference times inverse sigma in two parts
  assign scaled_low = difference_s4 * inverse_sigma_s4[7:0];
  assign scaled_high = difference_s4 * inverse_sigma_s4[15:8];

  hdr_clock_gate gate_s5 (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (clk_s5)
  );

  // bits 7:0 of the low part never carry into the rounding bit
  always_ff @(posedge clk_s5) begin
    scaled_low_s5 <= scaled_low[31:8];
    scaled_high_s5 <= scaled_high;
  end

  // stage 6: round and limit the code
  assign scaled_sum = {1'b0, scaled_high_s5} + {9'b000000000, scaled_low_s5} + 33'd2048;

  // four flops are too few for a gate of their own, so they load through an enable
  always_ff @(posedge clk) begin
    if (valid_s5) begin
      out_code <= (scaled_sum[32:16] != 17'd0) ? 4'd15 : scaled_sum[15:12];
    end
  end

endmodule
