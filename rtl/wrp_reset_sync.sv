// Reset synchronizer with asynchronous assert and synchronous release
module wrp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Asynchronous assert lets the reset open the domain's clock gates without
  // a clock edge. These are the only asynchronous flops of the block.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n = sync_stage2;

endmodule
