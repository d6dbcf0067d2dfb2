// Stage A of one eye. The source coordinate is clamped to the frame, split into
// the footprint's columns xa, xb and rows ya, yb, and turned into at most one
// quad per parity. A quad equal to the held-quad shadow of its parity is already
// on its way to the quad register, so only the others are fetched; the shadow
// follows every fetch. The T register fields of the eye are loaded here.
module wrp_footprint (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             frame_begin,
  input  logic [11:0]      last_x,
  input  logic [11:0]      last_y,
  input  logic             a_valid,
  input  logic [17:0]      a_px,
  input  logic [17:0]      a_py,
  output logic [3:0]       t_fetch,
  output logic [3:0]       t_port_valid,
  output logic [3:0][8:0]  t_port_tx,
  output logic [3:0][8:0]  t_port_ty,
  output logic [3:0][1:0]  t_group,
  output logic [3:0]       t_qy1,
  output logic [3:0]       t_b2,
  output logic [3:0]       t_xsel,
  output logic [3:0]       t_ysel,
  output logic [5:0]       t_fx,
  output logic [5:0]       t_fy
);

  // Clamp
  logic [11:0] x0;
  logic [11:0] y0;
  logic [11:0] xa;
  logic [11:0] xb;
  logic [11:0] ya;
  logic [11:0] yb;

  assign x0 = a_px[17:6];
  assign y0 = a_py[17:6];
  assign xa = (x0 <= last_x) ? x0 : last_x;
  assign xb = (x0 < last_x) ? x0 + 12'd1 : last_x;
  assign ya = (y0 <= last_y) ? y0 : last_y;
  assign yb = (y0 < last_y) ? y0 + 12'd1 : last_y;

  // Quad column and row of each parity
  logic [10:0] qxa;
  logic [10:0] qxb;
  logic [10:0] qya;
  logic [10:0] qyb;
  logic [1:0][10:0] column;
  logic [1:0][10:0] row;
  logic [1:0] column_needed;
  logic [1:0] row_needed;

  assign qxa = xa[11:1];
  assign qxb = xb[11:1];
  assign qya = ya[11:1];
  assign qyb = yb[11:1];

  for (genvar c = 0; c < 2; c++) begin : g_parity_bit
    assign column[c] = (qxa[0] == 1'(c)) ? qxa : qxb;
    assign row[c] = (qya[0] == 1'(c)) ? qya : qyb;
    assign column_needed[c] = (qxa[0] == 1'(c)) || (qxb[0] == 1'(c));
    assign row_needed[c] = (qya[0] == 1'(c)) || (qyb[0] == 1'(c));
  end

  // Held-quad shadow
  logic [3:0]       shadow_valid;
  logic [3:0][10:0] shadow_qx;
  logic [3:0][10:0] shadow_qy;
  logic [3:0]       needed;
  logic [3:0][10:0] quad_x;
  logic [3:0][10:0] quad_y;
  logic [3:0]       fetch;
  logic [3:0][1:0]  group;

  for (genvar p = 0; p < 4; p++) begin : g_parity
    assign needed[p] = a_valid && column_needed[p % 2] && row_needed[p / 2];
    assign quad_x[p] = column[p % 2];
    assign quad_y[p] = row[p / 2];
    assign fetch[p] = needed[p]
                   && !(shadow_valid[p] && shadow_qx[p] == quad_x[p] && shadow_qy[p] == quad_y[p]);
    assign group[p] = {quad_y[p][2], quad_x[p][2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else if (frame_begin) begin
      shadow_valid <= '0;
    end else if (advance) begin
      shadow_valid <= shadow_valid | needed;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (advance && needed[p]) begin
        shadow_qx[p] <= quad_x[p];
        shadow_qy[p] <= quad_y[p];
      end
    end
  end

  // Tile lookup ports, one per tile group {ty[0], tx[0]}
  logic [8:0] txa;
  logic [8:0] txb;
  logic [8:0] tya;
  logic [8:0] tyb;
  logic [3:0] port_valid;
  logic [3:0][8:0] port_tx;
  logic [3:0][8:0] port_ty;

  assign txa = xa[11:3];
  assign txb = xb[11:3];
  assign tya = ya[11:3];
  assign tyb = yb[11:3];

  for (genvar g = 0; g < 4; g++) begin : g_port
    assign port_tx[g] = (txa[0] == 1'(g % 2)) ? txa : txb;
    assign port_ty[g] = (tya[0] == 1'(g / 2)) ? tya : tyb;
    assign port_valid[g] = (fetch[0] && group[0] == 2'(g))
                        || (fetch[1] && group[1] == 2'(g))
                        || (fetch[2] && group[2] == 2'(g))
                        || (fetch[3] && group[3] == 2'(g));
  end

  // T register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_fetch <= '0;
      t_port_valid <= '0;
    end else if (advance) begin
      t_fetch <= fetch;
      t_port_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t_port_tx <= port_tx;
      t_port_ty <= port_ty;
      t_group <= group;
      for (int p = 0; p < 4; p++) begin
        t_qy1[p] <= quad_y[p][1];
        t_b2[p] <= ^quad_x[p][6:1];
      end
      t_xsel <= {xb[1:0], xa[1:0]};
      t_ysel <= {yb[1:0], ya[1:0]};
      t_fx <= a_px[5:0];
      t_fy <= a_py[5:0];
    end
  end

endmodule
