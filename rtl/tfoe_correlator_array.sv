// ============================================================
// tfoe_correlator_array.sv : product broadcast, lanes and result drain
// ============================================================

module tfoe_correlator_array
  import tfoe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Ramp control and product
  input  logic                       ramp_valid,
  input  logic                       ramp_first,
  input  logic                       ramp_last,
  input  logic                       ramp_final,
  input  logic [1:0]                 ramp_pair,
  input  logic [1:0]                 ramp_occasion,
  input  logic [6:0]                 ramp_pass_delay,
  input  logic signed [SAMPLE_W-1:0] product_real,
  input  logic signed [SAMPLE_W-1:0] product_imag,

  // Correlation store write
  output logic                       wr_en,
  output logic [1:0]                 wr_occasion,
  output logic [1:0]                 wr_pair,
  output logic [6:0]                 wr_delay,
  output logic [2*ENTRY_W-1:0]       wr_entry,
  output logic                       occasion_written
);

  // ------------------------------------------------------------
  // Broadcast, first level
  // ------------------------------------------------------------

  // One register copy per group of lanes, and a second copy inside each lane, split the
  // product fan-out into two short hops across the array. The copies are identical, so they
  // carry keep to stop synthesis from merging them back into one.
  logic [GROUPS-1:0]               group_ramp_valid;
  logic [GROUPS-1:0]               group_ramp_first;
  logic [GROUPS-1:0]               group_ramp_last;
  logic [GROUPS-1:0][6:0]          group_pass_delay;
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_product_real;
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_product_imag;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        group_ramp_valid[g]   <= 1'b0;
        group_ramp_first[g]   <= 1'b0;
        group_ramp_last[g]    <= 1'b0;
        group_pass_delay[g]   <= '0;
        group_product_real[g] <= '0;
        group_product_imag[g] <= '0;
      end else begin
        group_ramp_valid[g]   <= ramp_valid;
        group_ramp_first[g]   <= ramp_first;
        group_ramp_last[g]    <= ramp_last;
        group_pass_delay[g]   <= ramp_pass_delay;
        group_product_real[g] <= product_real;
        group_product_imag[g] <= product_imag;
      end
    end
  end

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  logic [LANES-1:0]                lane_result_valid;
  logic [LANES-1:0][2*ENTRY_W-1:0] lane_result_entry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tfoe_correlator_lane #(
      .LANE(l)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .ramp_valid     (group_ramp_valid[l / GROUP_LANES]),
      .ramp_first     (group_ramp_first[l / GROUP_LANES]),
      .ramp_last      (group_ramp_last[l / GROUP_LANES]),
      .ramp_pass_delay(group_pass_delay[l / GROUP_LANES]),
      .product_real   (group_product_real[l / GROUP_LANES]),
      .product_imag   (group_product_imag[l / GROUP_LANES]),
      .result_valid   (lane_result_valid[l]),
      .result_entry   (lane_result_entry[l])
    );
  end

  // ------------------------------------------------------------
  // Stream tags
  // ------------------------------------------------------------

  // Tags are taken at the last ramp beat of a stream. The lanes copy their results several cycles
  // later, when the next stream has already started on the ramp.
  logic       drain_final;
  logic [1:0] drain_pair;
  logic [1:0] drain_occasion;
  logic [6:0] drain_pass_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_final      <= 1'b0;
      drain_pair       <= '0;
      drain_occasion   <= '0;
      drain_pass_delay <= '0;
    end else if (ramp_valid & ramp_last) begin
      drain_final      <= ramp_final;
      drain_pair       <= ramp_pair;
      drain_occasion   <= ramp_occasion;
      drain_pass_delay <= ramp_pass_delay;
    end
  end

  // ------------------------------------------------------------
  // Result drain
  // ------------------------------------------------------------

  // Lane 0 always holds a hypothesis, so any result pulse starts the drain. Lanes are read one a
  // cycle, and a lane whose hypothesis is 128 or more is skipped.
  localparam int LANE_INDEX_W = $clog2(LANES);

  logic                    drain_active;
  logic [LANE_INDEX_W-1:0] drain_lane;
  logic                    drain_end;
  logic [7:0]              drain_delay;
  logic                    written_final;

  assign drain_end   = drain_lane == LANE_INDEX_W'(LANES - 1);
  assign drain_delay = 8'(drain_pass_delay) + 8'(drain_lane);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_lane   <= '0;
    end else if (|lane_result_valid) begin
      drain_active <= 1'b1;
      drain_lane   <= '0;
    end else if (drain_active) begin
      drain_active <= ~drain_end;
      if (~drain_end) begin
        drain_lane <= drain_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en            <= 1'b0;
      wr_occasion      <= '0;
      wr_pair          <= '0;
      wr_delay         <= '0;
      wr_entry         <= '0;
      written_final    <= 1'b0;
      occasion_written <= 1'b0;
    end else begin
      wr_en            <= drain_active & ~drain_delay[7];
      wr_occasion      <= drain_occasion;
      wr_pair          <= drain_pair;
      wr_delay         <= drain_delay[6:0];
      wr_entry         <= lane_result_entry[drain_lane];
      written_final    <= drain_active & drain_end & drain_final;
      occasion_written <= written_final;
    end
  end

endmodule
