module output_queue_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] read_index
);

  // every run starts in reset
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // the head is always one of the 23 entries
  always_comb
    assert (read_index <= 5'd22);

  always_comb
    cover (read_index == 5'd22);

endmodule

bind hdr_output_stage output_queue_bounds bounds (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_index (read_index)
);
