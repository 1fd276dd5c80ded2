// ============================================================
// tfoe_correlation_store.sv : correlation entries of four occasions
// ============================================================

module tfoe_correlation_store
  import tfoe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Write port, correlator array
  input  logic                           wr_en,
  input  logic [1:0]                     wr_occasion,
  input  logic [1:0]                     wr_pair,
  input  logic [6:0]                     wr_delay,
  input  logic [2*ENTRY_W-1:0]           wr_entry,

  // Read port, occasion combiner
  input  logic                           rd_en,
  input  logic [1:0]                     rd_pair,
  input  logic [6:0]                     rd_delay,
  output logic [OCCASIONS*2*ENTRY_W-1:0] rd_entry
);

  localparam int BANKS = 2 * OCCASIONS;

  // ------------------------------------------------------------
  // Bank select and address
  // ------------------------------------------------------------

  // Occasion o sits in banks 2o and 2o+1, split by the delay's low bit. A read takes the same
  // address from one bank of every occasion.
  logic [2:0]       write_bank;
  logic [7:0]       write_address;
  logic [7:0]       read_address;
  logic [7:0]       bank_address;
  logic [BANKS-1:0] bank_access;
  logic             read_parity;

  assign write_bank    = {wr_occasion, wr_delay[0]};
  assign write_address = {wr_pair - 2'd1, wr_delay[6:1]};
  assign read_address  = {rd_pair - 2'd1, rd_delay[6:1]};
  assign bank_address  = wr_en ? write_address : read_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_access
    assign bank_access[bank] = (wr_en & (write_bank == 3'(bank)))
                             | (rd_en & (rd_delay[0] == 1'(bank % 2)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_parity <= 1'b0;
    end else if (rd_en) begin
      read_parity <= rd_delay[0];
    end
  end

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------

  logic [BANKS-1:0][2*ENTRY_W-1:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tfoe_sram_256x34 u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .access (bank_access[bank]),
      .write  (wr_en),
      .addr   (bank_address),
      .wdata  (wr_entry),
      .rdata  (bank_rdata[bank])
    );
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  for (genvar occasion = 0; occasion < OCCASIONS; occasion++) begin : g_read
    assign rd_entry[2*ENTRY_W*occasion +: 2*ENTRY_W] = read_parity ? bank_rdata[2*occasion+1] : bank_rdata[2*occasion];
  end

  // The sequencer keeps the correlator's writes and the combiner's reads apart.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
