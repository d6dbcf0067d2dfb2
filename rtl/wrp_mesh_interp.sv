// Mesh interpolator of one eye, stages M1 to M3 and the coordinates of the A
// register. The bilinear sum is taken in two passes per coordinate: down the
// cell's left edge, L = 32 V00 + v (V01 - V00), and across it,
// D = 32 (V10 - V00) + v (V11 - V10 - V01 + V00), then S = 32 L + u D, which
// equals the full four-term sum exactly. Only the 12.6 result is rounded.
module wrp_mesh_interp (
  input  logic               clk,
  input  logic               advance,
  input  logic               w_valid,
  input  logic               m1_valid,
  input  logic               m2_valid,
  input  logic               m3_valid,
  input  logic [4:0]         w_v,
  input  logic [4:0]         m1_u,
  input  logic [15:0]        base_x,
  input  logic [15:0]        base_y,
  input  logic signed [16:0] step_down_x,
  input  logic signed [16:0] step_down_y,
  input  logic signed [16:0] step_across_x,
  input  logic signed [16:0] step_across_y,
  input  logic signed [17:0] cross_x,
  input  logic signed [17:0] cross_y,
  output logic [17:0]        a_px,
  output logic [17:0]        a_py
);

  logic [1:0][15:0] base;
  logic [1:0][16:0] step_down;
  logic [1:0][16:0] step_across;
  logic [1:0][17:0] cross_term;
  logic [1:0][17:0] result;

  assign base = {base_y, base_x};
  assign step_down = {step_down_y, step_down_x};
  assign step_across = {step_across_y, step_across_x};
  assign cross_term = {cross_y, cross_x};
  assign a_px = result[0];
  assign a_py = result[1];

  // Each sum is formed modulo a power of two just wide enough for its true
  // range, which gives the exact value because the range is known.
  for (genvar k = 0; k < 2; k++) begin : g_axis
    logic [20:0]        left_sum;
    logic signed [21:0] across_sum;
    logic signed [25:0] across_product;
    logic [25:0]        total;

    logic [20:0]        m1_left;
    logic signed [21:0] m1_across;
    logic [20:0]        m2_left;
    logic signed [25:0] m2_product;
    logic [25:7]        m3_sum;

    // Left edge and across terms (M1)
    assign left_sum = $signed({base[k], 5'd0}) + $signed({1'b0, w_v}) * $signed(step_down[k]);
    assign across_sum = $signed({step_across[k], 5'd0}) + $signed({1'b0, w_v}) * $signed(cross_term[k]);

    always_ff @(posedge clk) begin
      if (advance && w_valid) begin
        m1_left <= left_sum;
        m1_across <= across_sum;
      end
    end

    // Horizontal weight (M2)
    assign across_product = $signed({1'b0, m1_u}) * m1_across;

    always_ff @(posedge clk) begin
      if (advance && m1_valid) begin
        m2_left <= m1_left;
        m2_product <= across_product;
      end
    end

    // Exact sum (M3), at least 0 and below 2^26
    assign total = $signed({m2_left, 5'd0}) + m2_product;

    always_ff @(posedge clk) begin
      if (advance && m2_valid) begin
        m3_sum <= total[25:7];
      end
    end

    // Round half up to 12.6: (S + 128) >> 8 is S[25:8] plus S[7]
    always_ff @(posedge clk) begin
      if (advance && m3_valid) begin
        result[k] <= m3_sum[25:8] + {17'd0, m3_sum[7]};
      end
    end

    logic unused_fraction;
    assign unused_fraction = ^total[6:0];
  end

endmodule
