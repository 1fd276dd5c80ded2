// ============================================================
// tfoe_reset_sync.sv : reset synchronizer with test bypass
// ============================================================

module tfoe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // Asserted with the pin, released on the second clock edge after it
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan capture drives the reset straight from the pin
  assign rst_n = test_mode ? rst_pin_n : stage2_n;

endmodule
