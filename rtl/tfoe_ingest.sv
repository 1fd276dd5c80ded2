// ============================================================
// tfoe_ingest.sv : estimate port, framing and block exponents
// ============================================================

module tfoe_ingest
  import tfoe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Estimate port
  input  logic                             est_valid,
  output logic                             est_ready_q,
  input  logic [63:0]                      est_data,
  input  logic [7:0]                       est_side,

  // Registers
  input  logic [2:0]                       ctrl_points,
  input  logic [2:0]                       ctrl_time_shift,
  input  logic [2:0]                       ctrl_freq_shift,
  output logic                             frame_error,
  output logic                             discarding,
  output logic                             set_open,

  // Sequencer
  input  logic                             store_released,
  input  logic                             record_pending,
  output logic                             occasion_done,
  output logic [1:0]                       done_occasion,
  output logic [1:0]                       set_pairs,
  output logic [1:0]                       set_carrier,
  output logic [2:0]                       set_time_shift,
  output logic [2:0]                       set_freq_shift,
  output logic [MAX_POINTS*EXPONENT_W-1:0] exponents,

  // Snapshot store write
  output logic                             wr_en,
  output logic [1:0]                       wr_point,
  output logic [8:0]                       wr_beat,
  output logic [63:0]                      wr_data
);

  // ------------------------------------------------------------
  // Ingest clock
  // ------------------------------------------------------------

  logic ingest_clk;
  logic ingest_enable;
  logic accept;
  logic beat_valid;
  logic point_closed;

  assign accept = est_valid & est_ready_q;

  assign ingest_enable = reset
                       | accept
                       | beat_valid
                       | wr_en
                       | point_closed
                       | occasion_done
                       | frame_error;

  tfoe_clock_gate u_gate (
    .clk      (clk),
    .enable   (ingest_enable),
    .scan_en  (scan_en),
    .gated_clk(ingest_clk)
  );

  // ------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------

  logic [63:0] beat_data;
  logic [1:0]  beat_point;
  logic [1:0]  beat_occasion;
  logic        beat_last;
  logic [1:0]  beat_carrier;
  logic        unused_side;

  assign unused_side = est_side[7];

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      beat_valid    <= 1'b0;
      beat_data     <= '0;
      beat_point    <= '0;
      beat_occasion <= '0;
      beat_last     <= 1'b0;
      beat_carrier  <= '0;
    end else begin
      beat_valid    <= accept;
      beat_data     <= est_data;
      beat_point    <= est_side[1:0];
      beat_occasion <= est_side[3:2];
      beat_last     <= est_side[4];
      beat_carrier  <= est_side[6:5];
    end
  end

  // ------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------

  // The boundary count runs in every state, so a discarding ingest finds the next boundary by
  // either a last flag or the 384th beat, and a set can start on the beat after it. Point and
  // occasion indices stay at 0 while no set is open.
  logic [8:0] boundary_count;
  logic [1:0] point_index;
  logic [1:0] occasion_index;
  logic       follows_boundary;
  logic       point_full;
  logic       boundary;
  logic       set_start;
  logic       in_set;
  logic [1:0] expected_carrier;
  logic       beat_match;
  logic       beat_good;
  logic       beat_error;
  logic       point_end;
  logic       occasion_end;
  logic       set_end;

  assign follows_boundary = boundary_count == '0;
  assign point_full       = boundary_count == 9'(BEATS - 1);
  assign boundary         = beat_last | point_full;
  assign set_start        = ~set_open & follows_boundary & (beat_point == 2'd0) & (beat_occasion == 2'd0);
  assign in_set           = set_open | set_start;
  assign expected_carrier = set_open ? set_carrier : beat_carrier;

  assign beat_match = (beat_point == point_index)
                    & (beat_occasion == occasion_index)
                    & (beat_carrier == expected_carrier)
                    & (beat_last == point_full);

  assign beat_good    = beat_valid & in_set & beat_match;
  assign beat_error   = beat_valid & ~(in_set ? beat_match : discarding);
  assign point_end    = beat_good & point_full;
  assign occasion_end = point_end & (point_index == set_pairs);
  assign set_end      = occasion_end & (occasion_index == 2'(OCCASIONS - 1));

  // Next state
  logic [8:0] boundary_count_next;
  logic [1:0] point_index_next;
  logic [1:0] occasion_index_next;
  logic       set_open_next;
  logic       discarding_next;

  always_comb begin
    boundary_count_next = boundary_count;
    point_index_next    = point_index;
    occasion_index_next = occasion_index;
    set_open_next       = set_open;
    discarding_next     = discarding;

    if (beat_valid) begin
      boundary_count_next = boundary ? '0 : boundary_count + 9'd1;
    end

    if (beat_error) begin
      point_index_next    = '0;
      occasion_index_next = '0;
      set_open_next       = 1'b0;
      discarding_next     = 1'b1;
    end else if (beat_good) begin
      set_open_next   = ~set_end;
      discarding_next = 1'b0;
      if (occasion_end) begin
        point_index_next    = '0;
        occasion_index_next = occasion_index + 2'd1;
      end else if (point_end) begin
        point_index_next = point_index + 2'd1;
      end
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      boundary_count <= '0;
      point_index    <= '0;
      occasion_index <= '0;
      set_open       <= 1'b0;
      discarding     <= 1'b0;
      frame_error    <= 1'b0;
    end else begin
      boundary_count <= boundary_count_next;
      point_index    <= point_index_next;
      occasion_index <= occasion_index_next;
      set_open       <= set_open_next;
      discarding     <= discarding_next;
      frame_error    <= beat_error;
    end
  end

  // ------------------------------------------------------------
  // Set record
  // ------------------------------------------------------------

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      set_pairs      <= '0;
      set_carrier    <= '0;
      set_time_shift <= '0;
      set_freq_shift <= '0;
    end else if (beat_good & set_start) begin
      set_pairs      <= 2'(ctrl_points - 3'd1);
      set_carrier    <= beat_carrier;
      set_time_shift <= ctrl_time_shift;
      set_freq_shift <= ctrl_freq_shift;
    end
  end

  // ------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------

  // Ready is a register, so it is dropped on the edge that accepts the occasion's final beat,
  // which is known from the state after the beat in the framing stage. A final beat that turns
  // out to be a framing error releases the hold again a cycle later.
  logic hold;
  logic final_next;
  logic hold_next;

  assign final_next = set_open_next
                    & (point_index_next == set_pairs)
                    & (boundary_count_next == 9'(BEATS - 1));

  assign hold_next = (accept & final_next) | (hold & ~store_released & ~beat_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold        <= 1'b0;
      est_ready_q <= 1'b0;
    end else begin
      hold        <= hold_next;
      est_ready_q <= ~hold_next & ~record_pending;
    end
  end

  // ------------------------------------------------------------
  // Snapshot write
  // ------------------------------------------------------------

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      wr_en    <= 1'b0;
      wr_point <= '0;
      wr_beat  <= '0;
      wr_data  <= '0;
    end else begin
      wr_en    <= beat_good;
      wr_point <= beat_point;
      wr_beat  <= boundary_count;
      wr_data  <= beat_data;
    end
  end

  // ------------------------------------------------------------
  // Block exponent
  // ------------------------------------------------------------

  function automatic logic [SAMPLE_W-2:0] magnitude_bits(input logic [SAMPLE_W-1:0] component);
    magnitude_bits = component[SAMPLE_W-2:0] ^ {(SAMPLE_W - 1){component[SAMPLE_W-1]}};
  endfunction

  function automatic logic [EXPONENT_W-1:0] leading_zeros(input logic [SAMPLE_W-2:0] bits);
    leading_zeros = EXPONENT_W'(SAMPLE_W - 1);
    for (int i = 0; i < SAMPLE_W - 1; i++) begin
      if (bits[i]) begin
        leading_zeros = EXPONENT_W'(SAMPLE_W - 2 - i);
      end
    end
  endfunction

  logic [SAMPLE_W-2:0] beat_bits;
  logic [SAMPLE_W-2:0] point_bits;
  logic [1:0]          closed_point;
  logic                occasion_closed;
  logic [1:0]          closed_occasion;

  assign beat_bits = magnitude_bits(beat_data[15:0])
                   | magnitude_bits(beat_data[31:16])
                   | magnitude_bits(beat_data[47:32])
                   | magnitude_bits(beat_data[63:48]);

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      point_bits      <= '0;
      point_closed    <= 1'b0;
      closed_point    <= '0;
      occasion_closed <= 1'b0;
      closed_occasion <= '0;
    end else begin
      point_closed    <= point_end;
      closed_point    <= beat_point;
      occasion_closed <= occasion_end;
      closed_occasion <= occasion_index;
      if (beat_good) begin
        point_bits <= (follows_boundary ? '0 : point_bits) | beat_bits;
      end
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (reset) begin
      exponents     <= '0;
      occasion_done <= 1'b0;
      done_occasion <= '0;
    end else begin
      occasion_done <= occasion_closed;
      done_occasion <= closed_occasion;
      for (int point = 0; point < MAX_POINTS; point++) begin
        if (point_closed && closed_point == 2'(point)) begin
          exponents[EXPONENT_W*point +: EXPONENT_W] <= leading_zeros(point_bits);
        end
      end
    end
  end

endmodule
