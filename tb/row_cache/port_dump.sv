`timescale 1ns / 1ps

module port_dump;

  int handle = 0;
  string path;
  longint pix_cycle = 0;
  longint cfg_cycle = 0;
  string pix_last = "";
  string cfg_last = "";

  initial
    if ($value$plusargs("port_dump=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0)
        $fatal(1, "port dump: cannot write %s", path);
    end

  // Data and addresses are written only while their valid is high, because
  // the registers behind them start without reset.
  always @(posedge tb.pix_clk) begin
    string line;
    pix_cycle++;
    if (handle != 0 && tb.monitor_on) begin
      line = $sformatf("ready %b out %b", tb.s_axis_tready, tb.m_axis_tvalid);
      if (tb.m_axis_tvalid !== 1'b0)
        line = {line, $sformatf(" %b%b %h", tb.m_axis_tuser, tb.m_axis_tlast, tb.m_axis_tdata)};
      line = {line, $sformatf(" ar %b", tb.m_axi_arvalid)};
      if (tb.m_axi_arvalid !== 1'b0)
        line = {line, $sformatf(" %h %h", tb.m_axi_araddr, tb.m_axi_arlen)};
      line = {line, $sformatf(" r %b aw %b", tb.m_axi_rready, tb.m_axi_awvalid)};
      if (tb.m_axi_awvalid !== 1'b0)
        line = {line, $sformatf(" %h %h", tb.m_axi_awaddr, tb.m_axi_awlen)};
      line = {line, $sformatf(" w %b", tb.m_axi_wvalid)};
      if (tb.m_axi_wvalid !== 1'b0)
        line = {line, $sformatf(" %b %h", tb.m_axi_wlast, tb.m_axi_wdata)};
      line = {line, $sformatf(" b %b scan %h", tb.m_axi_bready, tb.scan_out)};
      if (line != pix_last)
        $fdisplay(handle, "p %0d %s", pix_cycle, line);
      pix_last = line;
    end
  end

  always @(posedge tb.cfg_clk) begin
    string line;
    cfg_cycle++;
    if (handle != 0 && tb.monitor_on) begin
      line = $sformatf("ack %b", tb.reg_ack);
      if (tb.reg_ack !== 1'b0)
        line = {line, $sformatf(" %h", tb.reg_rdata)};
      if (line != cfg_last)
        $fdisplay(handle, "c %0d %s", cfg_cycle, line);
      cfg_last = line;
    end
  end

  // the whole memory of the DRAM model, every word that was loaded or written
  final
    if (handle != 0) begin
      foreach (tb.u_dram.memory[key])
        $fdisplay(handle, "m %h %h", key, tb.u_dram.memory[key]);
      $fclose(handle);
    end

endmodule

bind tb port_dump u_port_dump ();
