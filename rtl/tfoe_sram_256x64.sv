// ============================================================
// tfoe_sram_256x64.sv : snapshot bank, 256 words of 64 bits
// ============================================================

module tfoe_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic bank_clk;

  // The bank clock runs only on an access, because the macro's clock pin alone draws about 3 mW at speed.
  tfoe_clock_gate u_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (bank_clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
