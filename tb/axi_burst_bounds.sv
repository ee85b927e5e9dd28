`timescale 1ns/1ps

module axi_burst_bounds (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wlast,
  input  logic        wvalid,
  input  logic        wready
);

  localparam int READ_SPAN = 256;
  localparam int READ_BEATS = 16;
  localparam int WRITE_SPAN = 64;
  localparam int WRITE_BEATS = 4;

  int unsigned errors = 0;
  int unsigned read_bursts = 0;
  int unsigned write_bursts = 0;

  int unsigned address_lengths [$];
  int unsigned data_lengths [$];
  int unsigned data_beat = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BOUND ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // every cycle a burst is offered, accepted or not
  function automatic void check(input string kind, input logic [31:0] address,
                                input logic [7:0] length, input int unsigned span,
                                input int unsigned most);
    int unsigned beats;
    int unsigned bytes;
    beats = int'(length) + 1;
    bytes = 16 * beats;
    if (address[3:0] != 4'd0)
      fail($sformatf("%s burst at %h not aligned to its 16-byte beats", kind, address));
    if (beats > most)
      fail($sformatf("%s burst at %h of %0d beats, above %0d", kind, address, beats, most));
    if (address % span + bytes > span)
      fail($sformatf("%s burst at %h of %0d beats crosses a %0d-byte boundary", kind, address,
                     beats, span));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_lengths.delete();
      data_lengths.delete();
      data_beat = 0;
    end else begin
      if (arvalid)
        check("read", araddr, arlen, READ_SPAN, READ_BEATS);
      if (arvalid && arready)
        read_bursts++;
      if (awvalid)
        check("write", awaddr, awlen, WRITE_SPAN, WRITE_BEATS);
      if (awvalid && awready) begin
        write_bursts++;
        address_lengths.push_back(int'(awlen) + 1);
      end

      // the data of each write burst stays within the beats of its address
      if (wvalid && wready) begin
        data_beat++;
        if (data_beat > WRITE_BEATS)
          fail($sformatf("write data of %0d beats without wlast", data_beat));
        if (wlast) begin
          data_lengths.push_back(data_beat);
          data_beat = 0;
        end
      end
      while (address_lengths.size() != 0 && data_lengths.size() != 0) begin
        if (address_lengths[0] != data_lengths[0])
          fail($sformatf("write burst of %0d beats carries %0d data beats", address_lengths[0],
                         data_lengths[0]));
        void'(address_lengths.pop_front());
        void'(data_lengths.pop_front());
      end
    end
  end

endmodule
