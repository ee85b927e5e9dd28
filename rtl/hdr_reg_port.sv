module hdr_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  logic ack_seen;
  logic start;
  logic finish;

  hdr_sync #(.WIDTH(1)) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(xfer_ack),
    .q(ack_seen)
  );

  // idle is xfer_req and reg_ack both low
  assign start = reg_req && !ack_seen && !xfer_req && !reg_ack;
  assign finish = xfer_req && ack_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (finish) begin
        xfer_req <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Crossing registers have no reset, so a configuration reset never
  // changes them while the pixel side may still be sampling them.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (finish) begin
      reg_rdata <= xfer_rdata;
    end
  end

endmodule
