// ============================================================
// tfoe_reg_port.sv : register port and its clock-domain crossing
// ============================================================

module tfoe_reg_port (
  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack_q,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // Register access, core_clk
  input  logic        core_clk,
  input  logic        port_reset,
  input  logic        core_reset,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        irq_level
);

  logic        held_request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        request_new;
  logic        request_sync;
  logic        complete;
  logic        complete_sync;
  logic        access_start;
  logic        access_done;
  logic [31:0] read_hold;

  // ------------------------------------------------------------
  // Request hold, reg_clk
  // ------------------------------------------------------------

  assign request_new = reg_req && !held_request && !reg_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      held_request <= 1'b0;
    end else if (held_request) begin
      held_request <= reg_req;
    end else begin
      held_request <= request_new;
    end
  end

  // The write flag, address and data have no reset and load only with a new request. A
  // register-port reset in mid-access therefore never changes what the core is executing.
  always_ff @(posedge reg_clk) begin
    if (request_new) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  assign acc_write = held_write;
  assign acc_addr  = held_addr;
  assign acc_wdata = held_wdata;

  // ------------------------------------------------------------
  // Access execution, core_clk
  // ------------------------------------------------------------

  tfoe_sync_2ff u_request_sync (
    .clk     (core_clk),
    .reset   (port_reset),
    .async_in(held_request),
    .sync_out(request_sync)
  );

  assign access_start = request_sync && !complete && !acc_valid && !core_reset;

  // The registers give the core reset priority over an access. A pulse that meets the reset is
  // therefore not counted as done, and is issued again once the core leaves reset.
  assign access_done = acc_valid && !core_reset;

  // The core reset must never clear the completion, because reg_clk could catch the cut-short
  // level as a brief acknowledge.
  always_ff @(posedge core_clk) begin
    if (port_reset) begin
      acc_valid <= 1'b0;
      complete  <= 1'b0;
    end else begin
      acc_valid <= access_start;
      if (access_done) begin
        complete <= 1'b1;
      end else if (!request_sync) begin
        complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_reset) begin
      read_hold <= '0;
    end else if (access_done) begin
      read_hold <= acc_rdata;
    end
  end

  // ------------------------------------------------------------
  // Acknowledge and read data, reg_clk
  // ------------------------------------------------------------

  tfoe_sync_2ff u_complete_sync (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .async_in(complete),
    .sync_out(complete_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack_q <= complete_sync;
      if (complete_sync && !reg_ack_q) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // ------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------

  tfoe_sync_2ff u_irq_sync (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .async_in(irq_level),
    .sync_out(reg_irq)
  );

endmodule
