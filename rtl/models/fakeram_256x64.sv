// ------------------------------------------------------------------
// fakeram_256x64.sv    overwriting simulation model of the kit macro
// ------------------------------------------------------------------

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  logic         faulty;
  string        fault_at;

  // ---- fault injection -------------------------------------------
  // +sram_fault=NAME holds bit 0 of word 3 at 1 in the instance whose
  // hierarchical name is NAME, so memory test can be seen to fail. A
  // final netlist flattens, prefixes and escapes the RTL's instance
  // names, so each level of NAME is looked for in order among the
  // letters and digits of the instance's own name.
  function automatic string bare(input string name);
    string letters;
    letters = "";
    for (int i = 0; i < name.len(); i++) begin
      if ((name[i] >= "a" && name[i] <= "z") || (name[i] >= "A" && name[i] <= "Z")
          || (name[i] >= "0" && name[i] <= "9")) begin
        letters = $sformatf("%s%c", letters, name[i]);
      end
    end
    return letters;
  endfunction

  function automatic bit named(input string wanted, input string actual);
    string have;
    string level;
    string key;
    int    from;
    int    found;
    have  = bare(actual);
    level = "";
    from  = 0;
    for (int i = 0; i <= wanted.len(); i++) begin
      if (i == wanted.len() || wanted[i] == ".") begin
        key   = bare(level);
        found = -1;
        for (int k = from; k + key.len() <= have.len(); k++) begin
          if (found < 0 && have.substr(k, k + key.len() - 1) == key) begin
            found = k;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from  = found + key.len();
        level = "";
      end else begin
        level = $sformatf("%s%c", level, wanted[i]);
      end
    end
    return from == have.len();
  endfunction

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_at)) begin
      faulty = named(fault_at, $sformatf("%m"));
    end
  end

  // ---- read and write --------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (faulty && addr_in == 3) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
