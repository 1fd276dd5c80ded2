// ============================================================
// fakeram_256x64.sv : simulation model of the 256x64 SRAM macro
// ============================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write returns the old word on rd_out. An unknown enable or address spoils what it could
  // have written, so that four-state runs show it.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
