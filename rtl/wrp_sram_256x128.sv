// Wrapper of the 256x128 cache bank macro
module wrp_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro clock gate
  // The macro sees an edge only when it reads or writes, so its clock pin
  // draws no power in idle cycles. The enable comes straight from the pin
  // register, which is also ce_in. The test enable is tied low here and
  // joins scan_en in layout, as every inferred gate's does.
  logic macro_clk;

  wrp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
