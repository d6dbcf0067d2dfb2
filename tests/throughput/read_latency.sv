// Read latency of the memory model, for the workload at the NoC bridge's
// latency in time at the grade's period
module read_latency (
  input logic clk,
  input logic rvalid,
  input logic rready
);
  timeunit 1ns;
  timeprecision 1ps;

  int cycles = 0;

  initial begin
    if (!$value$plusargs("read_latency=%d", cycles) || cycles <= 0)
      $fatal(1, "read_latency: no latency given (+read_latency)");
    $display("read_latency: every burst of the workload answers %0d cycles after its address", cycles);
  end

  // The workload run sets every ID to 100 cycles before it starts the frame,
  // and the first address comes some cycles after the start has crossed from
  // cfg_clk, so the new latency holds for every burst.
  always @(posedge clk) begin
    for (int id = 0; id < 4; id++) begin
      if (hamilton_wrp_tb.u_memory.latency_min[id] == 100 && hamilton_wrp_tb.u_memory.latency_max[id] == 100) begin
        hamilton_wrp_tb.u_memory.latency_min[id] = cycles;
        hamilton_wrp_tb.u_memory.latency_max[id] = cycles;
      end
    end
  end

  // Read beats, for the fill bandwidth
  longint beats = 0;

  always @(posedge clk) begin
    if (rvalid && rready)
      beats++;
  end

  final
    $display("read_latency: %0d read beats returned", beats);
endmodule

bind axi_read_memory read_latency u_read_latency (.clk(clk), .rvalid(rvalid), .rready(rready));
