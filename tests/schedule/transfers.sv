// Per-cycle log of the pixel and read address transfers, for the schedule check
module transfers (
  input logic        core_clk,
  input logic        pix_l_valid,
  input logic        pix_l_ready,
  input logic [31:0] pix_l_data,
  input logic        pix_r_valid,
  input logic        pix_r_ready,
  input logic [31:0] pix_r_data,
  input logic        m_axi_arvalid,
  input logic        m_axi_arready,
  input logic [3:0]  m_axi_arid,
  input logic [39:0] m_axi_araddr,
  input logic [7:0]  m_axi_arlen
);
  timeunit 1ns;
  timeprecision 1ps;

  string  path;
  int     log_file = 0;
  longint cycles = 0;
  longint left_presented = 0;
  longint left_taken = 0;
  longint right_presented = 0;
  longint right_taken = 0;
  longint addresses = 0;

  initial begin
    if (!$value$plusargs("transfers_log=%s", path))
      $fatal(1, "transfers: no log file given (+transfers_log)");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "transfers: cannot open %s", path);
  end

  // Lines are written at the rising edge, before the block's registers
  // change. The bench sets ready and arready at the falling edge before, so
  // every value read here is the one the edge takes.
  always @(posedge core_clk) begin
    cycles++;
    if (pix_l_valid === 1'b1) begin
      $fdisplay(log_file, "%0d L %h %b", cycles, pix_l_data, pix_l_ready);
      left_presented++;
      if (pix_l_ready === 1'b1)
        left_taken++;
    end
    if (pix_r_valid === 1'b1) begin
      $fdisplay(log_file, "%0d R %h %b", cycles, pix_r_data, pix_r_ready);
      right_presented++;
      if (pix_r_ready === 1'b1)
        right_taken++;
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      $fdisplay(log_file, "%0d AR %0d %h %0d", cycles, m_axi_arid, m_axi_araddr, m_axi_arlen);
      addresses++;
    end
  end

  final begin
    if (log_file != 0)
      $fclose(log_file);
    $display("transfers: %0d core_clk cycles, left %0d presented %0d taken, right %0d presented %0d taken, %0d read addresses",
             cycles, left_presented, left_taken, right_presented, right_taken, addresses);
  end
endmodule

bind hamilton_wrp transfers u_transfers (
  .core_clk      (core_clk),
  .pix_l_valid   (pix_l_valid),
  .pix_l_ready   (pix_l_ready),
  .pix_l_data    (pix_l_data),
  .pix_r_valid   (pix_r_valid),
  .pix_r_ready   (pix_r_ready),
  .pix_r_data    (pix_r_data),
  .m_axi_arvalid (m_axi_arvalid),
  .m_axi_arready (m_axi_arready),
  .m_axi_arid    (m_axi_arid),
  .m_axi_araddr  (m_axi_araddr),
  .m_axi_arlen   (m_axi_arlen)
);
