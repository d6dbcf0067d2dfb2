// Fill-ahead probes. When the next cell's corners are loaded, each eye's box
// is formed in place over three cycles: the corners' integer bounds, then
// clamped to the source frame (one pixel more to the right and below) and
// turned into tiles, then checked against the 32-tile limit. A held box waits
// until the previous one has been probed, and the probe side sends its tiles
// one per cycle, left eye first, row by row. A box, and a probe not yet taken,
// is dropped when the walker enters the cell after the one it belongs to, and
// everything is dropped when the walk ends.
module wrp_fill_ahead (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_begin,
  input  logic         walker_active,
  input  logic         cell_entered,
  input  logic         corners_loaded,
  input  logic [127:0] corners_l,
  input  logic [127:0] corners_r,
  input  logic [11:0]  source_width,
  input  logic [11:0]  source_height,
  output logic         fill_busy,
  output logic         first_probes_done,
  output logic         probe_valid,
  input  logic         probe_ready,
  output logic [8:0]   probe_tx,
  output logic [8:0]   probe_ty
);

  localparam logic [1:0] BOX_IDLE = 2'd0;
  localparam logic [1:0] BOX_CLAMP = 2'd1;
  localparam logic [1:0] BOX_COUNT = 2'd2;
  localparam logic [1:0] BOX_HELD = 2'd3;

  logic [11:0] limit_x;
  logic [11:0] limit_y;

  // Integer parts of the corners, per eye
  logic [1:0][3:0][11:0] corner_x;
  logic [1:0][3:0][11:0] corner_y;

  // Box under construction or held, per eye, in pixels
  logic [1:0]       box_state;
  logic             box_entered;
  logic [1:0][12:0] box_lo_x;
  logic [1:0][12:0] box_hi_x;
  logic [1:0][12:0] box_lo_y;
  logic [1:0][12:0] box_hi_y;
  logic [1:0]       box_enable;

  // Box being probed
  logic             probe_box_valid;
  logic             probe_box_entered;
  logic             probe_eye;
  logic [1:0][8:0]  probe_lo_x;
  logic [1:0][8:0]  probe_hi_x;
  logic [1:0][8:0]  probe_hi_y;
  logic [8:0]       probe_lo_y_right;
  logic             probe_enable_r;
  logic [8:0]       next_tx;
  logic [8:0]       next_ty;

  logic             probe_entered;
  logic             seen_corners;

  logic             box_keep;
  logic             probe_box_keep;
  logic             probe_keep;
  logic             probe_load;
  logic             box_to_probe;
  logic             row_end;
  logic             eye_end;

  // Integer parts only; the fractions do not widen the box
  for (genvar k = 0; k < 4; k++) begin : g_corner
    assign corner_x[0][k] = corners_l[32 * k + 4 +: 12];
    assign corner_y[0][k] = corners_l[32 * k + 20 +: 12];
    assign corner_x[1][k] = corners_r[32 * k + 4 +: 12];
    assign corner_y[1][k] = corners_r[32 * k + 20 +: 12];
  end

  logic unused_fractions;
  assign unused_fractions = ^{corners_l[115:112], corners_l[99:96], corners_l[83:80], corners_l[67:64], corners_l[51:48], corners_l[35:32], corners_l[19:16], corners_l[3:0], corners_r[115:112], corners_r[99:96], corners_r[83:80], corners_r[67:64], corners_r[51:48], corners_r[35:32], corners_r[19:16], corners_r[3:0]};

  function automatic logic [11:0] min4(input logic [3:0][11:0] value);
    logic [11:0] low01;
    logic [11:0] low23;
    low01 = (value[1] < value[0]) ? value[1] : value[0];
    low23 = (value[3] < value[2]) ? value[3] : value[2];
    return (low23 < low01) ? low23 : low01;
  endfunction

  function automatic logic [11:0] max4(input logic [3:0][11:0] value);
    logic [11:0] high01;
    logic [11:0] high23;
    high01 = (value[1] > value[0]) ? value[1] : value[0];
    high23 = (value[3] > value[2]) ? value[3] : value[2];
    return (high23 > high01) ? high23 : high01;
  endfunction

  function automatic logic [12:0] clamp(input logic [12:0] value, input logic [11:0] limit);
    return (value > {1'b0, limit}) ? {1'b0, limit} : value;
  endfunction

  // At most 32 tiles
  function automatic logic small_box(input logic [8:0] width_less_one, input logic [8:0] height_less_one);
    logic [5:0] width;
    logic [5:0] height;
    logic [11:0] area;
    width = {1'b0, width_less_one[4:0]} + 6'd1;
    height = {1'b0, height_less_one[4:0]} + 6'd1;
    area = {6'd0, width} * {6'd0, height};
    return (width_less_one[8:5] == 4'd0) && (height_less_one[8:5] == 4'd0) && (area <= 12'd32);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_x <= '0;
      limit_y <= '0;
    end else if (frame_begin) begin
      limit_x <= source_width - 12'd1;
      limit_y <= source_height - 12'd1;
    end
  end

  // A record is dropped when the walker enters a cell after it entered the
  // record's own cell, or when the walk is over.
  assign box_keep = (box_state != BOX_IDLE) && !(cell_entered && box_entered);
  assign probe_box_keep = probe_box_valid && !(cell_entered && probe_box_entered);
  assign probe_keep = probe_valid && !probe_ready && !(cell_entered && probe_entered);
  assign probe_load = probe_box_keep && !probe_keep;
  assign box_to_probe = box_keep && (box_state == BOX_HELD) && !probe_box_keep;

  // Tile walk over the box being probed
  assign row_end = next_tx == probe_hi_x[probe_eye];
  assign eye_end = row_end && (next_ty == probe_hi_y[probe_eye]);

  // Box construction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_state <= BOX_IDLE;
      box_entered <= 1'b0;
    end else if (frame_begin || !walker_active) begin
      box_state <= BOX_IDLE;
      box_entered <= 1'b0;
    end else if (corners_loaded) begin
      box_state <= BOX_CLAMP;
      box_entered <= 1'b0;
    end else begin
      box_entered <= box_entered || cell_entered;
      if (!box_keep || box_to_probe) begin
        box_state <= BOX_IDLE;
      end else if (box_state != BOX_HELD) begin
        box_state <= box_state + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_box
    always_ff @(posedge clk) begin
      if (corners_loaded) begin
        box_lo_x[e] <= {1'b0, min4(corner_x[e])};
        box_hi_x[e] <= {1'b0, max4(corner_x[e])};
        box_lo_y[e] <= {1'b0, min4(corner_y[e])};
        box_hi_y[e] <= {1'b0, max4(corner_y[e])};
      end else if (box_state == BOX_CLAMP) begin
        box_lo_x[e] <= clamp(box_lo_x[e], limit_x);
        box_hi_x[e] <= clamp(box_hi_x[e] + 13'd1, limit_x);
        box_lo_y[e] <= clamp(box_lo_y[e], limit_y);
        box_hi_y[e] <= clamp(box_hi_y[e] + 13'd1, limit_y);
      end
      if (box_state == BOX_COUNT) begin
        box_enable[e] <= small_box(box_hi_x[e][11:3] - box_lo_x[e][11:3], box_hi_y[e][11:3] - box_lo_y[e][11:3]);
      end
    end
  end

  // The corners cannot change again before the walker enters their cell
  always_ff @(posedge clk) begin
    if (rst_n && corners_loaded) begin
      assert (box_state == BOX_IDLE)
      else $error("corners loaded while the previous box is not probed");
    end
  end

  // Box being probed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_box_valid <= 1'b0;
      probe_box_entered <= 1'b0;
      probe_eye <= 1'b0;
    end else if (frame_begin || !walker_active) begin
      probe_box_valid <= 1'b0;
      probe_box_entered <= 1'b0;
    end else if (box_to_probe) begin
      probe_box_valid <= box_enable[0] || box_enable[1];
      probe_box_entered <= box_entered || cell_entered;
      probe_eye <= !box_enable[0];
    end else if (!probe_box_keep) begin
      probe_box_valid <= 1'b0;
    end else begin
      probe_box_entered <= probe_box_entered || cell_entered;
      if (probe_load && eye_end) begin
        probe_box_valid <= !probe_eye && probe_enable_r;
        probe_eye <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (box_to_probe) begin
      probe_lo_x[0] <= box_lo_x[0][11:3];
      probe_lo_x[1] <= box_lo_x[1][11:3];
      probe_hi_x[0] <= box_hi_x[0][11:3];
      probe_hi_x[1] <= box_hi_x[1][11:3];
      probe_hi_y[0] <= box_hi_y[0][11:3];
      probe_hi_y[1] <= box_hi_y[1][11:3];
      probe_lo_y_right <= box_lo_y[1][11:3];
      probe_enable_r <= box_enable[1];
      next_tx <= box_enable[0] ? box_lo_x[0][11:3] : box_lo_x[1][11:3];
      next_ty <= box_enable[0] ? box_lo_y[0][11:3] : box_lo_y[1][11:3];
    end else if (probe_load) begin
      if (eye_end) begin
        next_tx <= probe_lo_x[1];
        next_ty <= probe_lo_y_right;
      end else if (row_end) begin
        next_tx <= probe_lo_x[probe_eye];
        next_ty <= next_ty + 9'd1;
      end else begin
        next_tx <= next_tx + 9'd1;
      end
    end
  end

  // Probe register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_entered <= 1'b0;
    end else if (frame_begin || !walker_active) begin
      probe_valid <= 1'b0;
      probe_entered <= 1'b0;
    end else if (probe_load) begin
      probe_valid <= 1'b1;
      probe_entered <= probe_box_entered || cell_entered;
    end else begin
      probe_valid <= probe_keep;
      probe_entered <= probe_entered || cell_entered;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_load) begin
      probe_tx <= next_tx;
      probe_ty <= next_ty;
    end
  end

  // Cell 0 is probed in full before the walker's first slot
  assign fill_busy = (box_state != BOX_IDLE) || probe_box_valid || probe_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_corners <= 1'b0;
      first_probes_done <= 1'b0;
    end else if (frame_begin) begin
      seen_corners <= 1'b0;
      first_probes_done <= 1'b0;
    end else begin
      seen_corners <= seen_corners || corners_loaded;
      first_probes_done <= first_probes_done || (seen_corners && !fill_busy);
    end
  end

endmodule
