// ============================================================
// tfoe.sv : time and frequency offset estimator, top level
// ============================================================

module tfoe (
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Channel estimates, west
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [7:0]  est_side,

  // Reports, north
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  // Register port, east
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq
);

endmodule
