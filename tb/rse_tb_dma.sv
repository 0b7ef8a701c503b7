// ------------------------------------------------------------------
// rse_tb_dma.sv    staging fill of one lane in ring arrival order
// ------------------------------------------------------------------

module rse_tb_dma
  import rse_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  longint             edge_count,
  input  logic               run,

  output logic               valid,
  input  logic               ready,
  output logic [FILL_W-1:0]  data,
  output logic [CHUNK_W-1:0] chunk,
  output logic               last
);

  localparam realtime DRIVE_DELAY = 100ps;

  logic [FILL_W-1:0]  queue_data     [$];
  logic [CHUNK_W-1:0] queue_chunk    [$];
  logic               queue_last     [$];
  longint             queue_earliest [$];
  int                 queue_gap      [$];

  longint last_taken = 0;

  initial begin
    valid = 1'b0;
    data  = '0;
    chunk = '0;
    last  = 1'b0;
  end

  // ---- queue -----------------------------------------------------
  // earliest is the soonest edge at which the lane may take the beat,
  // gap the fewest edges after the beat before it was taken.
  function automatic void push(logic [FILL_W-1:0] beat, logic [CHUNK_W-1:0] beat_chunk, logic beat_last,
                      longint earliest, int gap);
    queue_data.push_back(beat);
    queue_chunk.push_back(beat_chunk);
    queue_last.push_back(beat_last);
    queue_earliest.push_back(earliest);
    queue_gap.push_back(gap);
  endfunction

  function automatic int pending();
    return queue_data.size() + int'(valid);
  endfunction

  function automatic void clear();
    queue_data.delete();
    queue_chunk.delete();
    queue_last.delete();
    queue_earliest.delete();
    queue_gap.delete();
  endfunction

  // ---- fill port -------------------------------------------------
  always @(posedge clk) begin
    bit free;
    free = !valid || ready;
    if (valid && ready) begin
      last_taken = edge_count;
    end
    if (!run) begin
      valid <= #(DRIVE_DELAY) 1'b0;
    end else if (free) begin
      if (queue_data.size() > 0 && edge_count + 1 >= queue_earliest[0]
          && edge_count + 1 >= last_taken + queue_gap[0]) begin
        valid <= #(DRIVE_DELAY) 1'b1;
        data  <= #(DRIVE_DELAY) queue_data.pop_front();
        chunk <= #(DRIVE_DELAY) queue_chunk.pop_front();
        last  <= #(DRIVE_DELAY) queue_last.pop_front();
        void'(queue_earliest.pop_front());
        void'(queue_gap.pop_front());
      end else begin
        valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

endmodule
