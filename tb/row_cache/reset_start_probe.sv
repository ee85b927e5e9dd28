`timescale 1ns / 1ps

module reset_start_probe;

  // A flat netlist keeps the RTL's register names as escaped identifiers.
`ifdef NETLIST
  wire       held = tb.dut.\u_reset_pix.held ;
  wire [4:0] count = {tb.dut.\u_writer.count[4] , tb.dut.\u_writer.count[3] , tb.dut.\u_writer.count[2] ,
                      tb.dut.\u_writer.count[1] , tb.dut.\u_writer.count[0] };
  wire       write_idle = tb.dut.\u_writer.write_idle$_DFF_PP1_ .Q;
`else
  wire       held = tb.dut.u_reset_pix.held;
  wire [4:0] count = tb.dut.u_writer.count;
  wire       write_idle = tb.dut.u_writer.write_idle;
`endif

  logic start_held;
  logic [4:0] start_count;
  bit released = 0;

  initial begin
    #0.001;
    start_held = held;
    start_count = count;
  end

  // first release of the synchronized pixel reset
  always @(posedge held)
    if (!released && $realtime > 0.001) begin
      released = 1;
      #0.001 $display("reset start probe: synchronized pixel reset %s at the start, write-back count %0d at the start, %0d at %0.3f ns when it is first released, write_idle %b",
                      start_held ? "released" : "asserted", start_count, count, $realtime, write_idle);
    end

endmodule

bind turtledove_hdr reset_start_probe u_reset_start_probe ();
