module hdr_core_result #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                blend_valid,
  input  logic                blend_user,
  input  logic                blend_last,
  input  logic                blend_odd,
  input  logic [LANES*32-1:0] lane_word,

  output logic                out_valid,
  output logic [LANES*24-1:0] out_data,
  output logic                out_user,
  output logic                out_last,

  output logic                wb_valid,
  output logic [127:0]        wb_data,

  output logic                pipeline_empty,
  output logic [12:1]         valid_stages
);

  localparam int DEPTH = 12;

  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_user;
  logic [DEPTH:1] stage_last;
  logic [DEPTH:1] stage_odd;
  logic           pack_load;
  logic [63:0]    pack_word;
  logic           flags_load;
  logic           gclk_flags;

  // Every flag is zero outside a valid beat, so the chains only shift zeros
  // while nothing is in flight and their gate can stay shut.
  assign flags_load = blend_valid | (|stage_valid);

  hdr_clock_gate u_gate_flags (.clk(clk), .enable(flags_load), .scan_en(scan_en), .gclk(gclk_flags));

  // flags of each output beat, alongside the blend lanes
  always_ff @(posedge gclk_flags or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_user <= '0;
      stage_last <= '0;
      stage_odd <= '0;
      pack_load <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], blend_valid};
      stage_user <= {stage_user[DEPTH-1:1], blend_valid & blend_user};
      stage_last <= {stage_last[DEPTH-1:1], blend_valid & blend_last};
      stage_odd <= {stage_odd[DEPTH-1:1], blend_valid & blend_odd};
      pack_load <= stage_valid[DEPTH-1] & ~stage_odd[DEPTH-1];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_out
    assign out_data[l*24 +: 24] = lane_word[l*32 +: 24];
  end

  assign out_valid = stage_valid[DEPTH];
  assign out_user = stage_user[DEPTH];
  assign out_last = stage_last[DEPTH];

  // two output beats make one write-back word
  logic gclk_pack;

  hdr_clock_gate u_gate_pack (.clk(clk), .enable(pack_load), .scan_en(scan_en), .gclk(gclk_pack));

  always_ff @(posedge gclk_pack)
    pack_word <= lane_word;

  assign wb_valid = stage_valid[DEPTH] & stage_odd[DEPTH];
  assign wb_data = {lane_word, pack_word};

  assign pipeline_empty = ~(|stage_valid);
  assign valid_stages = stage_valid;

endmodule
