// Fill-ahead probes. While the next cell's corners are read, each eye's box
// gathers their integer bounds, and it is then clamped to the source frame
// (one pixel more to the right and below) and checked against the 32-tile
// limit. A box waits until the one before it is probed or dropped, and its
// tiles go out one per cycle, left eye first, row by row. Probes of a cell are
// dropped when the walker enters the cell after it, and all of them when the
// walk ends.
module wrp_fill_ahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_begin,
  input  logic        walker_active,
  input  logic        cell_entered,
  input  logic        corner_write,
  input  logic [1:0]  corner_index,
  input  logic [31:0] corner_vertex_l,
  input  logic [31:0] corner_vertex_r,
  input  logic [11:0] source_width,
  input  logic [11:0] source_height,
  output logic        fill_busy,
  output logic        first_probes_done,
  output logic        probe_valid,
  input  logic        probe_ready,
  output logic [8:0]  probe_tx,
  output logic [8:0]  probe_ty
);

  localparam logic [1:0] BOX_IDLE = 2'd0;
  localparam logic [1:0] BOX_CLAMP = 2'd1;
  localparam logic [1:0] BOX_COUNT = 2'd2;
  localparam logic [1:0] BOX_HELD = 2'd3;

  logic [11:0] limit_x;
  logic [11:0] limit_y;

  // Integer parts of the vertex being read, per eye
  logic [1:0][11:0] vertex_x;
  logic [1:0][11:0] vertex_y;

  // Box being formed or held, per eye, in pixels
  logic [1:0]       box_state;
  logic             box_entered;
  logic [1:0][12:0] box_lo_x;
  logic [1:0][12:0] box_hi_x;
  logic [1:0][12:0] box_lo_y;
  logic [1:0][12:0] box_hi_y;
  logic [1:0]       box_enable;

  // Box being probed, in tiles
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

  logic             box_to_probe;
  logic             probe_box_keep;
  logic             probe_keep;
  logic             probe_load;
  logic             row_end;
  logic             eye_end;

  assign vertex_x[0] = corner_vertex_l[15:4];
  assign vertex_y[0] = corner_vertex_l[31:20];
  assign vertex_x[1] = corner_vertex_r[15:4];
  assign vertex_y[1] = corner_vertex_r[31:20];

  logic unused_fractions;
  assign unused_fractions = ^{corner_vertex_l[19:16], corner_vertex_l[3:0], corner_vertex_r[19:16], corner_vertex_r[3:0]};

  function automatic logic [12:0] clamp(input logic [12:0] value, input logic [11:0] limit);
    return (value > {1'b0, limit}) ? {1'b0, limit} : value;
  endfunction

  // At most 32 tiles
  function automatic logic small_box(input logic [8:0] width_less_one, input logic [8:0] height_less_one);
    logic [5:0]  width;
    logic [5:0]  height;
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

  // A held box is never dropped, because the box before it goes at the latest
  // when the walker enters the held box's cell, and the held box then moves
  // on at once.
  assign probe_box_keep = probe_box_valid && !(cell_entered && probe_box_entered);
  assign probe_keep = probe_valid && !probe_ready && !(cell_entered && probe_entered);
  assign probe_load = probe_box_keep && !probe_keep;
  assign box_to_probe = (box_state == BOX_HELD) && !probe_box_keep;

  // Tile walk over the box being probed
  assign row_end = next_tx == probe_hi_x[probe_eye];
  assign eye_end = row_end && (next_ty == probe_hi_y[probe_eye]);

  // Box state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_state <= BOX_IDLE;
      box_entered <= 1'b0;
    end else if (frame_begin || !walker_active) begin
      box_state <= BOX_IDLE;
      box_entered <= 1'b0;
    end else if (corner_write && (corner_index == 2'd3)) begin
      box_state <= BOX_CLAMP;
      box_entered <= 1'b0;
    end else begin
      box_entered <= box_entered || cell_entered;
      if (box_to_probe) begin
        box_state <= BOX_IDLE;
      end else if ((box_state == BOX_CLAMP) || (box_state == BOX_COUNT)) begin
        box_state <= box_state + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_box
    always_ff @(posedge clk) begin
      if (corner_write && (corner_index == 2'd0)) begin
        box_lo_x[e] <= {1'b0, vertex_x[e]};
        box_hi_x[e] <= {1'b0, vertex_x[e]};
        box_lo_y[e] <= {1'b0, vertex_y[e]};
        box_hi_y[e] <= {1'b0, vertex_y[e]};
      end else if (corner_write) begin
        if ({1'b0, vertex_x[e]} < box_lo_x[e]) begin
          box_lo_x[e] <= {1'b0, vertex_x[e]};
        end
        if ({1'b0, vertex_x[e]} > box_hi_x[e]) begin
          box_hi_x[e] <= {1'b0, vertex_x[e]};
        end
        if ({1'b0, vertex_y[e]} < box_lo_y[e]) begin
          box_lo_y[e] <= {1'b0, vertex_y[e]};
        end
        if ({1'b0, vertex_y[e]} > box_hi_y[e]) begin
          box_hi_y[e] <= {1'b0, vertex_y[e]};
        end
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

  // The next cell's corners are read only after the walker has entered the
  // cell of the held box, so the box registers are free by then.
  always @(posedge clk) begin
    if (rst_n && walker_active && corner_write) begin
      assert (box_state == BOX_IDLE)
      else $error("corners read while the previous box is not probed");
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
      seen_corners <= seen_corners || (corner_write && (corner_index == 2'd3));
      first_probes_done <= first_probes_done || (seen_corners && !fill_busy);
    end
  end

endmodule
