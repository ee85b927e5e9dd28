`timescale 1ns / 1ps

module write_delay_check #(
  parameter int ROW_BITS = 11,
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk,
  input logic                    rst_n,

  input logic                    issue,
  input logic                    ring_needed,
  input logic [ROW_BITS-1:0]     read_row,
  input logic [ADDRESS_BITS-1:0] read_word,
  input logic [1:0]              alloc_ptr,

  input logic                    delay_write,
  input logic [ADDRESS_BITS-1:0] delay_write_address,
  input logic [1:0]              delay_write_entry,
  input logic                    prev_write
);

  localparam int DEPTH = 4;

  // issues of the last four edges, index k taken k edges ago
  bit       issued [1:DEPTH];
  bit       issued_row_zero [1:DEPTH];
  int       issued_word [1:DEPTH];
  int       issued_entry [1:DEPTH];

  bit reset_seen = 0;
  bit released = 0;

  int edges = 0;
  int issues = 0;
  int writes = 0;
  int prev_writes = 0;
  int held_writes = 0;
  int failures = 0;

  initial
    for (int k = 1; k <= DEPTH; k++)
      issued[k] = 0;

  function automatic void report(input string message);
    failures++;
    if (failures <= 10)
      $error("write delay check: at %0.3f ns: %s", $realtime, message);
  endfunction

  // Every signal is read as it stood before the edge, because the design's
  // flops take their new values in the region after this block runs.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1;
    else if (rst_n === 1'b1 && reset_seen)
      released = 1;

    if (rst_n !== 1'b1) begin
      for (int k = 1; k <= DEPTH; k++)
        issued[k] = 0;
    end else if (released) begin
      edges++;

      // The delay rows take the read of four edges ago. A read of the flush
      // pass has no prefetched word and writes nothing back.
      if (delay_write !== issued[DEPTH])
        report($sformatf("delay write %b, but %0s", delay_write,
                         issued[DEPTH] ? $sformatf("word %0d was issued four edges before", issued_word[DEPTH])
                                       : "no read with a prefetched word was issued four edges before"));
      if (delay_write === 1'b1) begin
        writes++;
        if (issued[DEPTH] && (delay_write_address !== ADDRESS_BITS'(issued_word[DEPTH]) || delay_write_entry !== 2'(issued_entry[DEPTH])))
          report($sformatf("delay write of word %0d from entry %0d, but word %0d into entry %0d was issued four edges before",
                           delay_write_address, delay_write_entry, issued_word[DEPTH], issued_entry[DEPTH]));
      end

      // the previous-code row takes the same write except in read row 0
      if (prev_write !== (issued[DEPTH] && !issued_row_zero[DEPTH]))
        report($sformatf("previous-code write %b for %0s", prev_write,
                         !issued[DEPTH] ? "no issue four edges before"
                         : issued_row_zero[DEPTH] ? "an issue of read row 0" : "an issue of a later row"));
      if (prev_write === 1'b1)
        prev_writes++;
      if (issued[DEPTH] && issued_row_zero[DEPTH] && prev_write === 1'b0)
        held_writes++;

      for (int k = DEPTH; k >= 2; k--) begin
        issued[k] = issued[k-1];
        issued_row_zero[k] = issued_row_zero[k-1];
        issued_word[k] = issued_word[k-1];
        issued_entry[k] = issued_entry[k-1];
      end
      issued[1] = issue === 1'b1 && ring_needed === 1'b1;
      issued_row_zero[1] = read_row === '0;
      issued_word[1] = int'(read_word);
      issued_entry[1] = int'(alloc_ptr);
      if (issued[1])
        issues++;
    end
  end

  final
    $display("write delay check: %0d edges, %0d issues, %0d delay writes, %0d previous-code writes, %0d held in read row 0, %0d failures",
             edges, issues, writes, prev_writes, held_writes, failures);

endmodule

bind hdr_row_cache write_delay_check #(
  .ROW_BITS     ($bits(read_row)),
  .ADDRESS_BITS ($bits(read_word))
) u_write_delay_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .issue               (issue),
  .ring_needed         (ring_needed),
  .read_row            (read_row),
  .read_word           (read_word),
  .alloc_ptr           (alloc_ptr),
  .delay_write         (delay_write),
  .delay_write_address (delay_write_address),
  .delay_write_entry   (delay_write_entry),
  .prev_write          (prev_write)
);
