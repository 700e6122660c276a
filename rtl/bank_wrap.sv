// Bank macro with its BIST and functional input muxes.
module bank_wrap
  import dfea_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic                       test_enable,

  // FUNCTIONAL PORT
  input  logic                       func_ce,
  input  logic                       func_we,
  input  logic [BANK_ADDR_WIDTH-1:0] func_address,
  input  logic [BANK_DATA_WIDTH-1:0] func_write_data,

  // BIST PORT
  input  logic                       bist_select,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [BANK_ADDR_WIDTH-1:0] bist_address,
  input  logic [BANK_DATA_WIDTH-1:0] bist_write_data,

  output logic [BANK_DATA_WIDTH-1:0] read_data
);

  logic                       ce;
  logic                       we;
  logic [BANK_ADDR_WIDTH-1:0] address;
  logic [BANK_DATA_WIDTH-1:0] write_data;
  logic                       gated_clk;

  // INPUT MUXES
  // The bank stays disabled in scan modes, where the test clock would otherwise write random words.
  assign ce = !test_mode && (bist_select ? bist_ce : func_ce);
  assign we = bist_select ? bist_we : func_we;
  assign address = bist_select ? bist_address : func_address;
  assign write_data = bist_select ? bist_write_data : func_write_data;

  // CLOCK GATE
  // The bank does nothing at an edge with its chip enable low, so its clock runs only with it.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

endmodule
