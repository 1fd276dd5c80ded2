// ============================================================
// tfoe_tracking_filter.sv : first-order filter per carrier and pair
// ============================================================

module tfoe_tracking_filter
  import tfoe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              filter_clear,

  // Measurement
  input  logic              meas_valid,
  input  logic              meas_flat,
  input  logic [9:0]        meas_time,
  input  logic [9:0]        meas_freq,
  input  logic [7:0]        meas_quality,
  input  logic [1:0]        meas_pair,
  input  logic              meas_last,
  input  logic [1:0]        meas_carrier,
  input  logic [2:0]        meas_time_shift,
  input  logic [2:0]        meas_freq_shift,

  // Filtered state
  output logic              track_valid,
  output logic              track_state_valid,
  output logic signed [17:0] track_time_state,
  output logic [17:0]       track_freq_state,
  output logic [7:0]        track_quality,
  output logic [1:0]        track_pair,
  output logic              track_last,
  output logic [1:0]        track_carrier
);

  // ============================================================
  // Widths
  // ============================================================

  localparam int STATE_W = 18;

  typedef logic signed [STATE_W-1:0] time_state_t;
  typedef logic [STATE_W-1:0]        freq_state_t;

  // ============================================================
  // State per carrier and pair
  // ============================================================

  logic        state_valid [CARRIERS][MAX_PAIRS];
  time_state_t time_state  [CARRIERS][MAX_PAIRS];
  freq_state_t freq_state  [CARRIERS][MAX_PAIRS];

  // ============================================================
  // Read and difference
  // ============================================================

  logic [1:0]  meas_index;
  time_state_t time_target;
  freq_state_t freq_target;

  assign meas_index  = meas_pair - 2'd1;
  assign time_target = {meas_time, 8'h00};
  assign freq_target = {meas_freq, 8'h00};

  logic                      step_valid;
  logic                      step_clear_seen;
  logic                      step_flat;
  logic [1:0]                step_carrier;
  logic [1:0]                step_index;
  logic [1:0]                step_pair;
  logic                      step_last;
  logic [7:0]                step_quality;
  logic [2:0]                step_time_shift;
  logic [2:0]                step_freq_shift;
  logic                      step_old_valid;
  time_state_t               step_old_time;
  freq_state_t               step_old_freq;
  logic [9:0]                step_time;
  logic [9:0]                step_freq;
  logic signed [STATE_W:0]   step_time_diff;
  logic signed [STATE_W-1:0] step_freq_diff;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid      <= 1'b0;
      step_clear_seen <= 1'b0;
    end else begin
      step_valid      <= meas_valid;
      step_clear_seen <= filter_clear;
    end
  end

  // The frequency difference wraps to an 18-bit signed value
  always_ff @(posedge clk) begin
    if (meas_valid) begin
      step_flat        <= meas_flat;
      step_carrier     <= meas_carrier;
      step_index       <= meas_index;
      step_pair        <= meas_pair;
      step_last        <= meas_last;
      step_quality     <= meas_quality;
      step_time_shift  <= meas_time_shift;
      step_freq_shift  <= meas_freq_shift;
      step_old_valid   <= state_valid[meas_carrier][meas_index];
      step_old_time    <= time_state[meas_carrier][meas_index];
      step_old_freq    <= freq_state[meas_carrier][meas_index];
      step_time        <= meas_time;
      step_freq        <= meas_freq;
      step_time_diff   <= (STATE_W+1)'(time_target) - (STATE_W+1)'(time_state[meas_carrier][meas_index]);
      step_freq_diff   <= STATE_W'(freq_target - freq_state[meas_carrier][meas_index]);
    end
  end

  // ============================================================
  // Update
  // ============================================================

  time_state_t new_time;
  freq_state_t new_freq;
  logic        update;
  logic        write_state;

  always_comb begin
    if (step_old_valid) begin
      new_time = step_old_time + STATE_W'(step_time_diff >>> step_time_shift);
      new_freq = step_old_freq + STATE_W'(step_freq_diff >>> step_freq_shift);
    end else begin
      new_time = {step_time, 8'h00};
      new_freq = {step_freq, 8'h00};
    end

    update = step_valid && !step_flat;
  end

  // A clear wins over an update in flight. In the write cycle the clear
  // branch below has priority, and a clear in the read cycle has to block
  // the write because the state was read before the clear took effect.
  assign write_state = update && !step_clear_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int q = 0; q < MAX_PAIRS; q++) begin
          state_valid[c][q] <= 1'b0;
        end
      end
    end else if (filter_clear) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int q = 0; q < MAX_PAIRS; q++) begin
          state_valid[c][q] <= 1'b0;
        end
      end
    end else if (write_state) begin
      state_valid[step_carrier][step_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_state) begin
      time_state[step_carrier][step_index] <= new_time;
      freq_state[step_carrier][step_index] <= new_freq;
    end
  end

  // ============================================================
  // Filtered output
  // ============================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      track_state_valid <= step_old_valid || !step_flat;
      track_time_state  <= step_flat ? step_old_time : new_time;
      track_freq_state  <= step_flat ? step_old_freq : new_freq;
      track_quality     <= step_quality;
      track_pair        <= step_pair;
      track_last        <= step_last;
      track_carrier     <= step_carrier;
    end
  end

endmodule
