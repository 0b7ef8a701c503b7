// ------------------------------------------------------------------
// rse_sram.sv    single-port SRAM wrapper with memory test port
// ------------------------------------------------------------------

module rse_sram #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic             clk,

  // ---- functional port -------------------------------------------
  input  logic             ce,
  input  logic             we,
  input  logic [ADDR-1:0]  addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // ---- memory test port ------------------------------------------
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [ADDR-1:0]  bist_addr,
  input  logic [WIDTH-1:0] bist_wdata
);

  logic             ram_ce;
  logic             ram_we;
  logic [ADDR-1:0]  ram_addr;
  logic [WIDTH-1:0] ram_wdata;

  // ---- test mux --------------------------------------------------
  assign ram_ce    = bist_en ? bist_ce    : ce;
  assign ram_we    = bist_en ? bist_we    : we;
  assign ram_addr  = bist_en ? bist_addr  : addr;
  assign ram_wdata = bist_en ? bist_wdata : wdata;

  // ---- macro -----------------------------------------------------
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wdata),
      .rd_out  (rdata)
    );
  end else begin : g_256x32
    fakeram7_256x32 u_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wdata),
      .rd_out  (rdata)
    );
  end

endmodule
