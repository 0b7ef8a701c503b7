// ------------------------------------------------------------------
// no_drop_wrap.sv    harness proving no fill beat is lost
// ------------------------------------------------------------------

// Every input is free after the first cycle's reset, except that the
// memory test enable follows a flush as the lane's memory test drives it.
module no_drop import rse_pkg::*; (
  input logic clk, input logic rst_n, input logic enable, input logic flush,
  input logic fill_valid, input logic [FILL_W-1:0] fill_data, input logic [CHUNK_W-1:0] fill_chunk, input logic fill_last,
  input logic read_issue, input logic read_bank, input logic [INDEX_W-1:0] read_index,
  input logic released_add, input logic [CHUNK_W-1:0] released_chunk, input logic [PARK_W:0] released_count,
  input logic rel_enter, input logic rel_bank, input logic keep);

  // ---- memory test enable ----------------------------------------
  logic bist_en = 1'b0;
  always @(posedge clk) if (!rst_n) bist_en <= 1'b0; else bist_en <= flush | (bist_en & keep);

  // ---- design ----------------------------------------------------
  logic fill_ready;
  logic [FLIT_W-1:0] staged_data;
  logic [1:0] bank_staged_next; logic [CHUNK_W-1:0] bank_chunk_next [2]; logic [1:0] bank_drain;
  logic cmp_valid; logic [CHUNK_W-1:0] cmp_chunk; logic fill_error; logic busy; logic [63:0] bist_rdata [8];

  rse_staging dut (.clk, .rst_n, .enable, .flush, .fill_valid, .fill_ready, .fill_data, .fill_chunk, .fill_last,
    .read_issue, .read_bank, .read_index, .staged_data, .released_add, .released_chunk, .released_count,
    .rel_enter, .rel_bank, .bank_staged_next, .bank_chunk_next, .bank_drain, .cmp_valid, .cmp_chunk,
    .fill_error, .busy, .bist_en, .bist_ce(bist_en), .bist_we(1'b0), .bist_addr('0), .bist_bit(1'b0), .bist_rdata);

  // ---- reset -----------------------------------------------------
  logic init = 1'b1;
  always @(posedge clk) init <= 1'b0;
  always @(*) if (init) assume (!rst_n); else assume (rst_n);

  // ---- properties ------------------------------------------------
  // The entry holds one beat and the bank takes one beat a cycle, so a
  // beat that arrives while another is held would be lost.
  always @(posedge clk) if (!init) assert (!(dut.arrive && dut.queue_valid_q));

  // The cover task shows that a held beat is written, so the entry
  // itself is reachable.
  always @(posedge clk) if (!init) cover (dut.queue_valid_q && dut.beat_write);

endmodule
