module write_delay_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_start,
  input logic        slot_enable,
  input logic        slot_valid,
  input logic        word_ready,

  input logic        issue,
  input logic        ring_needed,
  input logic [10:0] read_row,
  input logic [8:0]  read_word,
  input logic [1:0]  alloc_ptr,
  input logic        phase,
  input logic        reading,
  input logic        stream_active,
  input logic [10:0] last_row,

  input logic        mem_read,
  input logic        ring_read,
  input logic        pass_valid,
  input logic        pass_ring,
  input logic        capture_valid,
  input logic        capture_ring,
  input logic        address_shift,
  input logic [8:0]  read_address,
  input logic [8:0]  pass_address,
  input logic [8:0]  capture_address,
  input logic [1:0]  read_entry,
  input logic [1:0]  pass_entry,
  input logic [1:0]  capture_entry,
  input logic [4:1]  row_zero,

  input logic        delay_write,
  input logic [8:0]  delay_write_address,
  input logic [1:0]  delay_write_entry,
  input logic        prev_write
);

  // every run starts in reset
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

`ifdef ADDRESS
  // The address and entry of a write hold only if the input stage admits a
  // beat on an enabled slot and with the head word ready, and the frame
  // control starts no frame in the cycle of an issue.
  always_comb begin
    assume (!slot_valid || slot_enable);
    assume (!slot_valid || word_ready);
    assume (!frame_start || !issue);
  end
`endif

  // edges since the start, up to four, because the flag has no reset
  logic [2:0] edges = 3'd0;

  always @(posedge clk)
    if (edges != 3'd4)
      edges <= edges + 3'd1;

  // issues of the last four edges, cleared by the reset like the write stages
  logic [3:0]      issued;
  logic [2:0]      reads;
  logic [3:0]      issued_row_zero;
  logic [3:0][8:0] issued_word;
  logic [3:0][1:0] issued_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issued <= '0;
      reads <= '0;
    end else begin
      issued <= {issued[2:0], issue & ring_needed};
      reads <= {reads[1:0], issue};
    end

  always_ff @(posedge clk) begin
    issued_row_zero <= {issued_row_zero[2:0], read_row == 11'd0};
    issued_word <= {issued_word[2:0], read_word};
    issued_entry <= {issued_entry[2:0], alloc_ptr};
  end

  always_comb begin
    assert (edges <= 3'd4);
    assert (started || edges == 3'd0);
    if (started) begin
      // the write of a read with a prefetched word, four edges after its issue
      assert (delay_write == issued[3]);
      if (edges == 3'd4)
        assert (prev_write == (issued[3] && !issued_row_zero[3]));

      // stages between, which the induction needs
      assert (mem_read == reads[0] && pass_valid == reads[1] && capture_valid == reads[2]);
      assert (ring_read == issued[0] && pass_ring == issued[1] && capture_ring == issued[2]);
      assert ((issued[2:0] & ~reads) == 3'd0);
      for (int k = 1; k <= 4; k++)
        if (edges >= 3'(k))
          assert (row_zero[k] == issued_row_zero[k-1]);

`ifdef ADDRESS
      if (issued[3])
        assert (delay_write_address == issued_word[3] && delay_write_entry == issued_entry[3]);
      assert (address_shift == |reads);
      assert (reading == (stream_active && read_row <= last_row));
      assert (!reads[0] || phase);
      if (reads[0])
        assert (read_address == issued_word[0] && read_entry == issued_entry[0]);
      if (reads[1])
        assert (pass_address == issued_word[1] && pass_entry == issued_entry[1]);
      if (reads[2])
        assert (capture_address == issued_word[2] && capture_entry == issued_entry[2]);
`endif
    end
  end

endmodule

bind hdr_row_cache write_delay_proof u_write_delay_proof (
  .clk                 (clk),
  .rst_n               (rst_n),
  .frame_start         (frame_start),
  .slot_enable         (slot_enable),
  .slot_valid          (slot_valid),
  .word_ready          (word_ready),
  .issue               (issue),
  .ring_needed         (ring_needed),
  .read_row            (read_row),
  .read_word           (read_word),
  .alloc_ptr           (alloc_ptr),
  .phase               (phase),
  .reading             (reading),
  .stream_active       (stream_active),
  .last_row            (last_row),
  .mem_read            (mem_read),
  .ring_read           (ring_read),
  .pass_valid          (pass_valid),
  .pass_ring           (pass_ring),
  .capture_valid       (capture_valid),
  .capture_ring        (capture_ring),
  .address_shift       (address_shift),
  .read_address        (read_address),
  .pass_address        (pass_address),
  .capture_address     (capture_address),
  .read_entry          (read_entry),
  .pass_entry          (pass_entry),
  .capture_entry       (capture_entry),
  .row_zero            (row_zero),
  .delay_write         (delay_write),
  .delay_write_address (delay_write_address),
  .delay_write_entry   (delay_write_entry),
  .prev_write          (prev_write)
);
