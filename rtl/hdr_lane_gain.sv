module hdr_lane_gain (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_enable,
  input  logic        result_enable,
  input  logic [11:0] pixel,
  input  logic [15:0] exposure,
  output logic [23:0] normalized
);

  logic        product_clk;
  logic        result_clk;
  logic [21:0] product_low;
  logic [21:0] product_high;
  logic [19:0] partial_low;
  logic [21:0] partial_high;
  logic [26:0] quarter_sum;
  logic [25:0] rounded;

  hdr_clock_gate product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  hdr_clock_gate result_gate (
    .clk     (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // partial products of the pixel halves
  assign product_low = pixel[5:0] * exposure;
  assign product_high = pixel[11:6] * exposure;

  // bits 1:0 of the low product never carry into the rounding bit
  always_ff @(posedge product_clk) begin
    partial_low <= product_low[21:2];
    partial_high <= product_high;
  end

  // (p * G + 4) >> 3 taken from the product in quarters
  assign quarter_sum = {1'b0, partial_high, 4'b0000} + {7'b0000000, partial_low} + 27'd1;
  assign rounded = quarter_sum[26:1];

  always_ff @(posedge result_clk) begin
    normalized <= (rounded[25:24] != 2'b00) ? 24'hFFFFFF : rounded[23:0];
  end

endmodule
