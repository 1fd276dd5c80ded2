// ============================================================
// tfoe_pkg.sv : sizes and number formats of the estimator
// ============================================================

package tfoe_pkg;

  // Array size
  parameter int LANES       = 8;
  parameter int HYPOTHESES  = 128;
  parameter int PASSES      = (HYPOTHESES + LANES - 1) / LANES;

  // Set geometry
  parameter int MAX_POINTS  = 4;
  parameter int MAX_PAIRS   = 3;
  parameter int OCCASIONS   = 4;
  parameter int CARRIERS    = 4;
  parameter int SUBCARRIERS = 768;
  parameter int BEATS       = 384;
  parameter int FREQUENCIES = 16;

  // Number formats
  parameter int SAMPLE_W    = 16;
  parameter int EXPONENT_W  = 4;
  parameter int SCALE_W     = 5;
  parameter int PHASE_W     = 10;
  parameter int TRIG_W      = 12;
  parameter int TERM_W      = 14;
  parameter int ACC_W       = 24;
  parameter int ENTRY_W     = 17;

endpackage
