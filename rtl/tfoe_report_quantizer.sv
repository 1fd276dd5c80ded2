// ============================================================
// tfoe_report_quantizer.sv : report word, report FIFO, north port
// ============================================================

module tfoe_report_quantizer
  import tfoe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Filtered state
  input  logic               track_valid,
  input  logic               track_state_valid,
  input  logic signed [17:0] track_time_state,
  input  logic [17:0]        track_freq_state,
  input  logic [7:0]         track_quality,
  input  logic [1:0]         track_pair,
  input  logic               track_last,
  input  logic [1:0]         track_carrier,

  // Credit towards the combiner
  input  logic               pair_reserve,
  output logic               pair_credit,

  // Report port
  output logic               rpt_valid_q,
  input  logic               rpt_ready,
  output logic [31:0]        rpt_data,
  output logic               set_done,
  output logic               reporting
);

  // ============================================================
  // Widths
  // ============================================================

  localparam int DEPTH   = 4;
  localparam int COUNT_W = 3;
  localparam int STATE_W = 18;

  // ============================================================
  // Report word
  // ============================================================

  logic [9:0]  time_field;
  logic [9:0]  freq_field;
  logic [31:0] word;

  always_comb begin
    time_field = track_state_valid ? 10'((track_time_state + STATE_W'(128)) >>> 8) : '0;
    freq_field = track_state_valid ? 10'((track_freq_state + STATE_W'(128)) >> 8) : '0;
    word       = {track_carrier, track_pair, track_quality, freq_field, time_field};
  end

  // ============================================================
  // FIFO with its head in slot 0
  // ============================================================

  logic [31:0] slot_data  [DEPTH];
  logic        slot_valid [DEPTH];
  logic        kept_valid [DEPTH];
  logic        write_slot [DEPTH];
  logic        push;
  logic        pop;

  assign push = track_valid;
  assign pop  = slot_valid[0] && rpt_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        next_valid;
    logic [31:0] next_data;

    if (i + 1 < DEPTH) begin : g_follow
      assign next_valid = slot_valid[i + 1];
      assign next_data  = slot_data[i + 1];
    end else begin : g_tail
      assign next_valid = 1'b0;
      assign next_data  = slot_data[i];
    end

    if (i == 0) begin : g_head
      assign write_slot[i] = push && !kept_valid[i];
    end else begin : g_body
      assign write_slot[i] = push && !kept_valid[i] && kept_valid[i - 1];
    end

    assign kept_valid[i] = pop ? next_valid : slot_valid[i];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
      end else begin
        slot_valid[i] <= kept_valid[i] || write_slot[i];
      end
    end

    always_ff @(posedge clk) begin
      if (write_slot[i]) begin
        slot_data[i] <= word;
      end else if (pop) begin
        slot_data[i] <= next_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && push) begin
      assert (!slot_valid[DEPTH - 1] || pop);
    end
  end

  assign rpt_valid_q = slot_valid[0];
  assign rpt_data    = slot_data[0];
  assign reporting   = slot_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      set_done <= 1'b0;
    end else begin
      set_done <= push && track_last;
    end
  end

  // ============================================================
  // Credits
  // ============================================================

  // A pair takes its credit when its scan starts and returns it when its word
  // leaves, so the FIFO never overflows and nothing downstream of the
  // combiner has to stall.
  logic [COUNT_W-1:0] reserved;
  logic [COUNT_W-1:0] next_reserved;

  always_comb begin
    next_reserved = reserved + COUNT_W'(pair_reserve) - COUNT_W'(pop);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved    <= '0;
      pair_credit <= 1'b0;
    end else begin
      reserved    <= next_reserved;
      pair_credit <= next_reserved < COUNT_W'(DEPTH);
    end
  end

endmodule
