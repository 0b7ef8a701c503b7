// ------------------------------------------------------------------
// equiv_wrap.sv    one-entry fill queue against the two-entry one
// ------------------------------------------------------------------

// Both designs share every input and start from the same state, which
// the first cycle's reset then clears. The registers without reset must
// be assumed equal, because a free start value would differ between the
// two copies. The memory test enable follows a flush as in the lane.
module equiv import rse_pkg::*; (
  input logic clk, input logic rst_n, input logic enable, input logic flush,
  input logic fill_valid, input logic [FILL_W-1:0] fill_data, input logic [CHUNK_W-1:0] fill_chunk, input logic fill_last,
  input logic read_issue, input logic read_bank, input logic [INDEX_W-1:0] read_index,
  input logic released_add, input logic [CHUNK_W-1:0] released_chunk, input logic [PARK_W:0] released_count,
  input logic rel_enter, input logic rel_bank, input logic keep);

  // ---- memory test enable ----------------------------------------
  logic bist_en = 1'b0;
  always @(posedge clk) if (!rst_n) bist_en <= 1'b0; else bist_en <= flush | (bist_en & keep);

  // ---- designs ---------------------------------------------------
  logic              one_ready,       two_ready;
  logic [FLIT_W-1:0] one_staged_data, two_staged_data;
  logic [1:0]        one_staged_next, two_staged_next;
  logic [CHUNK_W-1:0] one_chunk_next [2], two_chunk_next [2];
  logic [1:0]        one_drain,       two_drain;
  logic              one_cmp_valid,   two_cmp_valid;
  logic [CHUNK_W-1:0] one_cmp_chunk,  two_cmp_chunk;
  logic              one_error,       two_error;
  logic              one_busy,        two_busy;
  logic [63:0]       one_bist_rdata [8], two_bist_rdata [8];

  rse_staging one (.clk, .rst_n, .enable, .flush, .fill_valid, .fill_ready(one_ready), .fill_data, .fill_chunk,
    .fill_last, .read_issue, .read_bank, .read_index, .staged_data(one_staged_data), .released_add,
    .released_chunk, .released_count, .rel_enter, .rel_bank, .bank_staged_next(one_staged_next),
    .bank_chunk_next(one_chunk_next), .bank_drain(one_drain), .cmp_valid(one_cmp_valid), .cmp_chunk(one_cmp_chunk),
    .fill_error(one_error), .busy(one_busy), .bist_en, .bist_ce(bist_en), .bist_we(1'b0), .bist_addr('0),
    .bist_bit(1'b0), .bist_rdata(one_bist_rdata));

  rse_staging_two two (.clk, .rst_n, .enable, .flush, .fill_valid, .fill_ready(two_ready), .fill_data, .fill_chunk,
    .fill_last, .read_issue, .read_bank, .read_index, .staged_data(two_staged_data), .released_add,
    .released_chunk, .released_count, .rel_enter, .rel_bank, .bank_staged_next(two_staged_next),
    .bank_chunk_next(two_chunk_next), .bank_drain(two_drain), .cmp_valid(two_cmp_valid), .cmp_chunk(two_cmp_chunk),
    .fill_error(two_error), .busy(two_busy), .bist_en, .bist_ce(bist_en), .bist_we(1'b0), .bist_addr('0),
    .bist_bit(1'b0), .bist_rdata(two_bist_rdata));

  // ---- reset and start state -------------------------------------
  logic init = 1'b1;
  always @(posedge clk) init <= 1'b0;
  always @(*) if (init) assume (!rst_n); else assume (rst_n);

  always @(*) if (init) begin
    assume (one.fill_valid_q == two.fill_valid_q && one.ready_seen_q == two.ready_seen_q);
    assume (one.arrive_beat == two.arrive_beat && one.fill_ready == two.fill_ready);
    assume (two.queue_count_q == {1'b0, one.queue_valid_q} && one.queue_beat_q == two.queue_q[0]);
    assume (one.bank_q == two.bank_q && one.beat_q == two.beat_q && one.filling_q == two.filling_q);
    assume (one.fill_chunk_q == two.fill_chunk_q && one.fill_error == two.fill_error);
    assume (one.staged_q == two.staged_q && one.free_q == two.free_q && one.rd_bank_q == two.rd_bank_q);
    assume (one.bank_drain == two.bank_drain);
    for (int b = 0; b < 2; b++) begin
      assume (one.chunk_q[b] == two.chunk_q[b] && one.length_q[b] == two.length_q[b]);
      assume (one.reads_q[b] == two.reads_q[b] && one.released_q[b] == two.released_q[b]);
    end
  end

  // ---- outputs and SRAM writes -----------------------------------
  // The SRAMs are black boxes, so their read data is not compared. Equal
  // writes and addresses leave equal contents, and rd_bank_q is compared.
  always @(posedge clk) if (!init) begin
    assert (one_ready == two_ready && one_busy == two_busy && one_error == two_error);
    assert (one_staged_next == two_staged_next && one_drain == two_drain);
    assert (one_chunk_next[0] == two_chunk_next[0] && one_chunk_next[1] == two_chunk_next[1]);
    assert (one_cmp_valid == two_cmp_valid && one_cmp_chunk == two_cmp_chunk);
    assert (one.beat_write == two.beat_write && one.fill_bank == two.fill_bank && one.beat_q == two.beat_q);
    assert (!one.beat_write || one.beat.data == two.beat.data);
    assert (one.rd_bank_q == two.rd_bank_q);
  end

endmodule
