// ============================================================
// tfoe_registers.sv : control, status and interrupt registers
// ============================================================

module tfoe_registers (
  input  logic        clk,
  input  logic        reset,

  // Access from the crossing
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        irq_level,

  // Ingest side
  input  logic        frame_error,
  input  logic        discarding,
  input  logic        set_open,
  output logic [2:0]  ctrl_points,
  output logic [2:0]  ctrl_time_shift,
  output logic [2:0]  ctrl_freq_shift,

  // Report side
  input  logic        set_done,
  input  logic        reporting,
  output logic        filter_clear
);

  // ------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_COMMAND    = 8'h02;
  localparam logic [7:0] ADDR_STATUS     = 8'h03;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_SET_COUNT  = 8'h06;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h07;

  localparam logic [31:0] ID_VALUE = {24'h544601, 8'(tfoe_pkg::LANES)};

  // ------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------

  logic       write_access;
  logic       ctrl_write;
  logic       command_write;
  logic       irq_status_write;
  logic       irq_enable_write;
  logic [2:0] points_written;
  logic       points_legal;

  assign write_access     = acc_valid && acc_write;
  assign ctrl_write       = write_access && (acc_addr == ADDR_CTRL);
  assign command_write    = write_access && (acc_addr == ADDR_COMMAND);
  assign irq_status_write = write_access && (acc_addr == ADDR_IRQ_STATUS);
  assign irq_enable_write = write_access && (acc_addr == ADDR_IRQ_ENABLE);

  assign points_written = acc_wdata[10:8];
  assign points_legal   = (points_written >= 3'd2) && (points_written <= 3'd4);

  // ------------------------------------------------------------
  // CTRL
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_time_shift <= 3'd2;
      ctrl_freq_shift <= 3'd2;
      ctrl_points     <= 3'd4;
    end else if (ctrl_write) begin
      ctrl_time_shift <= acc_wdata[2:0];
      ctrl_freq_shift <= acc_wdata[6:4];
      if (points_legal) begin
        ctrl_points <= points_written;
      end
    end
  end

  // ------------------------------------------------------------
  // COMMAND
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_clear <= 1'b0;
    end else begin
      filter_clear <= command_write && acc_wdata[0];
    end
  end

  // ------------------------------------------------------------
  // Interrupts
  // ------------------------------------------------------------

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_events;
  logic [1:0] irq_cleared;

  assign irq_events  = {set_done, frame_error};
  assign irq_cleared = irq_status_write ? acc_wdata[1:0] : 2'b00;

  // A new event wins over a W1C of the same bit in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= irq_events | (irq_status & ~irq_cleared);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= 2'b01;
    end else if (irq_enable_write) begin
      irq_enable <= acc_wdata[1:0];
    end
  end

  // Registered so that the reg_clk synchronizer never samples a glitch
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------

  logic [15:0] set_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_count <= '0;
    end else if (set_done) begin
      set_count <= set_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (frame_error && (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------

  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      ADDR_ID: begin
        acc_rdata = ID_VALUE;
      end
      ADDR_CTRL: begin
        acc_rdata[2:0]  = ctrl_time_shift;
        acc_rdata[6:4]  = ctrl_freq_shift;
        acc_rdata[10:8] = ctrl_points;
      end
      ADDR_STATUS: begin
        acc_rdata[0] = discarding;
        acc_rdata[1] = set_open;
        acc_rdata[2] = reporting;
      end
      ADDR_IRQ_STATUS: begin
        acc_rdata[1:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        acc_rdata[1:0] = irq_enable;
      end
      ADDR_SET_COUNT: begin
        acc_rdata[15:0] = set_count;
      end
      ADDR_DROP_COUNT: begin
        acc_rdata[15:0] = drop_count;
      end
      default: begin
        acc_rdata = '0;
      end
    endcase
  end

endmodule
