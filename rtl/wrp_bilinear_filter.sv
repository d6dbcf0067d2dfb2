// Bilinear filter of one eye, stages E, F1 and F2. E picks the four footprint
// pixels out of the eye's quad registers, F1 blends each pair of rows
// horizontally with fx, and F2 blends the two results vertically with fy. The
// F2 lerp is left combinational and lands in the output stage's register.
module wrp_bilinear_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         e_valid,
  input  logic         e_periph,
  input  logic         e_first,
  input  logic [479:0] e_quads,
  input  logic [3:0]   e_xsel,
  input  logic [3:0]   e_ysel,
  input  logic [5:0]   e_fx,
  input  logic [5:0]   e_fy,
  output logic         filter_busy,
  output logic         pixel_valid,
  output logic [31:0]  pixel_data
);

  // lerp(a, b, f) = (64a + (b - a)f + 32) >> 6, written as a + 32 + sum of
  // f[i] ? b << i : a << i. This equals a(64 - f) + bf, so the 11x6 signed
  // multiply becomes seven 10-bit terms in one carry-save sum, which keeps
  // each lerp inside one cycle. The sum never exceeds 65504.
  function automatic logic [9:0] lerp(
    input logic [9:0] a,
    input logic [9:0] b,
    input logic [5:0] f
  );
    logic [15:0] total;
    total = 16'd32
          + {6'd0, a}
          + {6'd0, (f[0] ? b : a)}
          + {5'd0, (f[1] ? b : a), 1'b0}
          + {4'd0, (f[2] ? b : a), 2'b0}
          + {3'd0, (f[3] ? b : a), 3'b0}
          + {2'd0, (f[4] ? b : a), 4'b0}
          + {1'd0, (f[5] ? b : a), 5'b0};
    return 10'(total >> 6);
  endfunction

  // E: footprint extraction
  // Pixel (x, y) sits in quad parity {y[1], x[1]} at position {y[0], x[0]},
  // so its 30-bit field index is {y[1], x[1], y[0], x[0]}. Rows ya and yb are
  // selected first, then columns xa and xb from each row.
  logic [29:0] quad_pixel [16];
  logic [29:0] row_a [4];
  logic [29:0] row_b [4];
  logic [1:0]  xa;
  logic [1:0]  xb;
  logic [1:0]  ya;
  logic [1:0]  yb;

  assign xa = e_xsel[1:0];
  assign xb = e_xsel[3:2];
  assign ya = e_ysel[1:0];
  assign yb = e_ysel[3:2];

  for (genvar k = 0; k < 16; k++) begin : g_quad_pixel
    assign quad_pixel[k] = e_quads[30*k +: 30];
  end

  for (genvar x = 0; x < 4; x++) begin : g_row
    localparam logic [1:0] X = x;
    assign row_a[x] = quad_pixel[{ya[1], X[1], ya[0], X[0]}];
    assign row_b[x] = quad_pixel[{yb[1], X[1], yb[0], X[0]}];
  end

  // F1 register
  logic        f1_valid;
  logic        f1_periph;
  logic        f1_first;
  logic [29:0] f1_p00;
  logic [29:0] f1_p10;
  logic [29:0] f1_p01;
  logic [29:0] f1_p11;
  logic [5:0]  f1_fx;
  logic [5:0]  f1_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (advance) begin
      f1_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && e_valid) begin
      f1_periph <= e_periph;
      f1_first <= e_first;
      f1_p00 <= row_a[xa];
      f1_p10 <= row_a[xb];
      f1_p01 <= row_b[xa];
      f1_p11 <= row_b[xb];
      f1_fx <= e_fx;
      f1_fy <= e_fy;
    end
  end

  // F1: horizontal lerps
  logic [29:0] top;
  logic [29:0] bottom;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      top[10*c +: 10] = lerp(f1_p00[10*c +: 10], f1_p10[10*c +: 10], f1_fx);
      bottom[10*c +: 10] = lerp(f1_p01[10*c +: 10], f1_p11[10*c +: 10], f1_fx);
    end
  end

  // F2 register
  logic        f2_valid;
  logic        f2_periph;
  logic        f2_first;
  logic [29:0] f2_top;
  logic [29:0] f2_bottom;
  logic [5:0]  f2_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else if (advance) begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && f1_valid) begin
      f2_periph <= f1_periph;
      f2_first <= f1_first;
      f2_top <= top;
      f2_bottom <= bottom;
      f2_fy <= f1_fy;
    end
  end

  // F2: vertical lerp
  logic [29:0] color;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      color[10*c +: 10] = lerp(f2_top[10*c +: 10], f2_bottom[10*c +: 10], f2_fy);
    end
  end

  assign pixel_valid = f2_valid;
  assign pixel_data = {f2_first, f2_periph, color};
  assign filter_busy = f1_valid | f2_valid;

endmodule
