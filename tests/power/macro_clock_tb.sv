// Clock, enable and write pins of the SRAM macros through the workload frame
module macro_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  power_tb bench ();

  string vcd_file = "macro_clock.vcd";

  // The dump opens with the frame start and holds core_clk and three pins of
  // each macro, under the macros' instance names in the flat netlist.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    @(posedge bench.frame_start);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.core_clk,
      bench.dut.\u_cache.g_bank[0].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[0].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[0].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[1].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[1].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[1].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[2].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[2].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[2].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[3].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[3].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[3].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[4].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[4].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[4].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[5].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[5].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[5].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[6].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[6].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[6].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_cache.g_bank[7].u_bank.u_sram.u_macro .clk,
      bench.dut.\u_cache.g_bank[7].u_bank.u_sram.u_macro .ce_in,
      bench.dut.\u_cache.g_bank[7].u_bank.u_sram.u_macro .we_in,
      bench.dut.\u_front.u_mesh_store_l.u_sram.u_macro .clk,
      bench.dut.\u_front.u_mesh_store_l.u_sram.u_macro .ce_in,
      bench.dut.\u_front.u_mesh_store_l.u_sram.u_macro .we_in,
      bench.dut.\u_front.u_mesh_store_r.u_sram.u_macro .clk,
      bench.dut.\u_front.u_mesh_store_r.u_sram.u_macro .ce_in,
      bench.dut.\u_front.u_mesh_store_r.u_sram.u_macro .we_in);
  end
endmodule
