// beats of each power window, counted around the workload testbench
`ifndef BENCH_TOP
`define BENCH_TOP tb
`endif

module tb_beats;

  `BENCH_TOP bench ();

  localparam int WINDOWS = 3;
  localparam string NAMES[WINDOWS] = '{"full", "partial", "idle"};

  real from_ns[WINDOWS];
  real to_ns[WINDOWS];
  longint cycles[WINDOWS];
  longint input_beats[WINDOWS];
  longint output_beats[WINDOWS];
  longint output_stalls[WINDOWS];
  longint read_beats[WINDOWS];
  longint write_beats[WINDOWS];
  bit windows_given = 1;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!$value$plusargs({NAMES[w], "_from_ns=%f"}, from_ns[w]) || !$value$plusargs({NAMES[w], "_to_ns=%f"}, to_ns[w]))
        windows_given = 0;
      cycles[w] = 0;
      input_beats[w] = 0;
      output_beats[w] = 0;
      output_stalls[w] = 0;
      read_beats[w] = 0;
      write_beats[w] = 0;
    end
    if (!windows_given)
      $display("BEATS FAIL: a window is missing from the plusargs");
  end

  // the rising edge at t counts where from <= t <= to, as the activity window
  // runs from its start to its end; the ports are sampled half a period
  // before that edge, where they are settled
  always @(negedge bench.pix_clk) begin
    real edge_ns;
    edge_ns = $realtime + bench.pix_period_ns / 2.0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (edge_ns >= from_ns[w] && edge_ns <= to_ns[w]) begin
        cycles[w]++;
        if (bench.s_axis_tvalid && bench.s_axis_tready)
          input_beats[w]++;
        if (bench.m_axis_tvalid && bench.m_axis_tready)
          output_beats[w]++;
        if (bench.m_axis_tvalid && !bench.m_axis_tready)
          output_stalls[w]++;
        if (bench.m_axi_rvalid && bench.m_axi_rready)
          read_beats[w]++;
        if (bench.m_axi_wvalid && bench.m_axi_wready)
          write_beats[w]++;
      end
    end
  end

  final begin
    for (int w = 0; w < WINDOWS; w++)
      $display("BEATS %s cycles %0d input %0d output %0d output_stalls %0d read %0d write %0d", NAMES[w], cycles[w],
               input_beats[w], output_beats[w], output_stalls[w], read_beats[w], write_beats[w]);
  end

endmodule
