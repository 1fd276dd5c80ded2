// ============================================================
// tfoe_snapshot_store.sv : estimates of one occasion
// ============================================================

module tfoe_snapshot_store
  import tfoe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Write port, ingest
  input  logic        wr_en,
  input  logic [1:0]  wr_point,
  input  logic [8:0]  wr_beat,
  input  logic [63:0] wr_data,

  // Read port, sequencer and conjugate product
  input  logic        rd_en,
  input  logic [1:0]  rd_pair,
  input  logic [8:0]  rd_beat,
  output logic [63:0] rd_compared,
  output logic [63:0] rd_reference
);

  localparam int BANKS = 2 * MAX_POINTS;

  // ------------------------------------------------------------
  // Bank select and address
  // ------------------------------------------------------------

  // Point p sits in banks 2p and 2p+1, split by the beat's low bit. A read takes the same beat
  // from the compared point and from the reference point.
  logic [2:0]       write_bank;
  logic [2:0]       compared_bank;
  logic [2:0]       reference_bank;
  logic [7:0]       bank_address;
  logic [BANKS-1:0] bank_access;
  logic [1:0]       read_pair;
  logic             read_parity;

  assign write_bank     = {wr_point, wr_beat[0]};
  assign compared_bank  = {rd_pair, rd_beat[0]};
  assign reference_bank = {2'd0, rd_beat[0]};
  assign bank_address   = wr_en ? wr_beat[8:1] : rd_beat[8:1];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_access
    assign bank_access[bank] = (wr_en & (write_bank == 3'(bank)))
                             | (rd_en & (compared_bank == 3'(bank)))
                             | (rd_en & (reference_bank == 3'(bank)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pair   <= '0;
      read_parity <= 1'b0;
    end else if (rd_en) begin
      read_pair   <= rd_pair;
      read_parity <= rd_beat[0];
    end
  end

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------

  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tfoe_sram_256x64 u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .access (bank_access[bank]),
      .write  (wr_en),
      .addr   (bank_address),
      .wdata  (wr_data),
      .rdata  (bank_rdata[bank])
    );
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  // Only points 1 to 3 are compared, so banks 0 and 1 feed the reference alone.
  always_comb begin
    case (read_pair)
      2'd1:    rd_compared = bank_rdata[{2'd1, read_parity}];
      2'd2:    rd_compared = bank_rdata[{2'd2, read_parity}];
      default: rd_compared = bank_rdata[{2'd3, read_parity}];
    endcase
  end

  assign rd_reference = bank_rdata[{2'd0, read_parity}];

  // Ingest writes only while no pass reads the store.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
