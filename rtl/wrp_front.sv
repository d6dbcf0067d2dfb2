// Front of the pipeline: walker (W), mesh fetch and stores, fill-ahead probes
// and both mesh interpolators (M1 to M3), ending at the A register. The
// walker and the M stages load only at advancing edges; the mesh fetch, the
// store ports and the probes run on their own, so a stall never holds up the
// rows or the corners that end a walker bubble.
module wrp_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         frame_begin,
  input  logic [11:0]  view_width,
  input  logic [11:0]  view_height,
  input  logic [11:0]  fovea_left_x0,
  input  logic [11:0]  fovea_left_x1,
  input  logic [11:0]  fovea_left_y0,
  input  logic [11:0]  fovea_left_y1,
  input  logic [11:0]  fovea_right_x0,
  input  logic [11:0]  fovea_right_x1,
  input  logic [11:0]  fovea_right_y0,
  input  logic [11:0]  fovea_right_y1,
  input  logic [39:9]  mesh_left_base,
  input  logic [39:9]  mesh_right_base,
  input  logic [15:9]  mesh_stride,
  input  logic [11:0]  source_width,
  input  logic [11:0]  source_height,
  output logic         front_busy,
  // W register, read by the pipeline checks
  output logic         w_valid_l,
  output logic         w_valid_r,
  output logic [11:0]  w_x,
  output logic [11:0]  w_y,
  output logic         a_valid_l,
  output logic         a_valid_r,
  output logic         a_periph_l,
  output logic         a_periph_r,
  output logic         a_first,
  output logic         a_cell_start,
  output logic [17:0]  a_px_l,
  output logic [17:0]  a_py_l,
  output logic [17:0]  a_px_r,
  output logic [17:0]  a_py_r,
  output logic         mesh_req_valid,
  input  logic         mesh_req_ready,
  output logic [39:0]  mesh_req_addr,
  output logic [7:0]   mesh_req_len,
  input  logic         mesh_beat_valid,
  output logic         mesh_beat_ready,
  input  logic [127:0] mesh_beat_data,
  input  logic         mesh_beat_last,
  output logic         probe_valid,
  input  logic         probe_ready,
  output logic [8:0]   probe_tx,
  output logic [8:0]   probe_ty
);

  // Slot information carried from W to A
  typedef struct packed {
    logic valid_l;
    logic valid_r;
    logic periph_l;
    logic periph_r;
    logic first;
    logic cell_start;
  } slot_t;

  slot_t       w_slot;
  slot_t       m1_slot;
  slot_t       m2_slot;
  slot_t       m3_slot;
  logic [4:0]  m1_u;

  logic        walker_active;
  logic        issue_cell_start;
  logic        cell_entered;
  logic        load_current;
  logic        corners_ready;
  logic        first_probes_done;
  logic        fetch_busy;
  logic        fill_busy;
  logic        pipe_busy;
  logic [6:0]  target_cell;
  logic [6:0]  target_band;

  logic        port_read;
  logic        port_write_l;
  logic        port_write_r;
  logic [7:0]  port_address;
  logic [63:0] port_write_data;
  logic        capture_valid;
  logic [1:0]  capture_corner;
  logic        capture_high;

  logic [31:0]        read_vertex_l;
  logic [31:0]        read_vertex_r;
  logic [15:0]        base_x_l;
  logic [15:0]        base_y_l;
  logic signed [16:0] step_down_x_l;
  logic signed [16:0] step_down_y_l;
  logic signed [16:0] step_across_x_l;
  logic signed [16:0] step_across_y_l;
  logic signed [17:0] cross_x_l;
  logic signed [17:0] cross_y_l;
  logic [15:0]        base_x_r;
  logic [15:0]        base_y_r;
  logic signed [16:0] step_down_x_r;
  logic signed [16:0] step_down_y_r;
  logic signed [16:0] step_across_x_r;
  logic signed [16:0] step_across_y_r;
  logic signed [17:0] cross_x_r;
  logic signed [17:0] cross_y_r;

  // Walker
  wrp_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .frame_begin       (frame_begin),
    .view_width        (view_width),
    .view_height       (view_height),
    .fovea_left_x0     (fovea_left_x0),
    .fovea_left_x1     (fovea_left_x1),
    .fovea_left_y0     (fovea_left_y0),
    .fovea_left_y1     (fovea_left_y1),
    .fovea_right_x0    (fovea_right_x0),
    .fovea_right_x1    (fovea_right_x1),
    .fovea_right_y0    (fovea_right_y0),
    .fovea_right_y1    (fovea_right_y1),
    .corners_ready     (corners_ready),
    .first_probes_done (first_probes_done),
    .walker_active     (walker_active),
    .issue_cell_start  (issue_cell_start),
    .cell_entered      (cell_entered),
    .w_x               (w_x),
    .w_y               (w_y),
    .w_valid_l         (w_slot.valid_l),
    .w_valid_r         (w_slot.valid_r),
    .w_periph_l        (w_slot.periph_l),
    .w_periph_r        (w_slot.periph_r),
    .w_first           (w_slot.first),
    .w_cell_start      (w_slot.cell_start)
  );

  // Mesh rows and store ports
  wrp_mesh_fetch u_mesh_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_begin     (frame_begin),
    .view_width      (view_width),
    .view_height     (view_height),
    .mesh_left_base  (mesh_left_base),
    .mesh_right_base (mesh_right_base),
    .mesh_stride     (mesh_stride),
    .cell_entered    (cell_entered),
    .fetch_busy      (fetch_busy),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_len    (mesh_req_len),
    .mesh_beat_valid (mesh_beat_valid),
    .mesh_beat_ready (mesh_beat_ready),
    .mesh_beat_data  (mesh_beat_data),
    .mesh_beat_last  (mesh_beat_last),
    .port_read       (port_read),
    .port_write_l    (port_write_l),
    .port_write_r    (port_write_r),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .capture_valid   (capture_valid),
    .capture_corner  (capture_corner),
    .capture_high    (capture_high),
    .corners_ready   (corners_ready),
    .target_cell     (target_cell),
    .target_band     (target_band)
  );

  assign load_current = advance && issue_cell_start;

  wrp_mesh_store u_mesh_store_l (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_read       (port_read),
    .port_write      (port_write_l),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .capture_valid   (capture_valid),
    .capture_corner  (capture_corner),
    .capture_high    (capture_high),
    .load_current    (load_current),
    .read_vertex     (read_vertex_l),
    .base_x          (base_x_l),
    .base_y          (base_y_l),
    .step_down_x     (step_down_x_l),
    .step_down_y     (step_down_y_l),
    .step_across_x   (step_across_x_l),
    .step_across_y   (step_across_y_l),
    .cross_x         (cross_x_l),
    .cross_y         (cross_y_l)
  );

  wrp_mesh_store u_mesh_store_r (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_read       (port_read),
    .port_write      (port_write_r),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .capture_valid   (capture_valid),
    .capture_corner  (capture_corner),
    .capture_high    (capture_high),
    .load_current    (load_current),
    .read_vertex     (read_vertex_r),
    .base_x          (base_x_r),
    .base_y          (base_y_r),
    .step_down_x     (step_down_x_r),
    .step_down_y     (step_down_y_r),
    .step_across_x   (step_across_x_r),
    .step_across_y   (step_across_y_r),
    .cross_x         (cross_x_r),
    .cross_y         (cross_y_r)
  );

  // Fill-ahead
  wrp_fill_ahead u_fill_ahead (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_begin       (frame_begin),
    .walker_active     (walker_active),
    .cell_entered      (cell_entered),
    .corner_write      (capture_valid),
    .corner_index      (capture_corner),
    .corner_vertex_l   (read_vertex_l),
    .corner_vertex_r   (read_vertex_r),
    .source_width      (source_width),
    .source_height     (source_height),
    .fill_busy         (fill_busy),
    .first_probes_done (first_probes_done),
    .probe_valid       (probe_valid),
    .probe_ready       (probe_ready),
    .probe_tx          (probe_tx),
    .probe_ty          (probe_ty)
  );

  // W register to the pipeline checks
  assign w_valid_l = w_slot.valid_l;
  assign w_valid_r = w_slot.valid_r;

  // Slot information, M1 to A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_slot <= '0;
      m2_slot <= '0;
      m3_slot <= '0;
      a_valid_l <= 1'b0;
      a_valid_r <= 1'b0;
      a_periph_l <= 1'b0;
      a_periph_r <= 1'b0;
      a_first <= 1'b0;
      a_cell_start <= 1'b0;
    end else if (advance) begin
      m1_slot <= w_slot;
      m2_slot <= m1_slot;
      m3_slot <= m2_slot;
      a_valid_l <= m3_slot.valid_l;
      a_valid_r <= m3_slot.valid_r;
      a_periph_l <= m3_slot.periph_l;
      a_periph_r <= m3_slot.periph_r;
      a_first <= m3_slot.first;
      a_cell_start <= m3_slot.cell_start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (w_slot.valid_l || w_slot.valid_r)) begin
      m1_u <= w_x[4:0];
    end
  end

  // Mesh interpolators
  wrp_mesh_interp u_interp_l (
    .clk           (clk),
    .advance       (advance),
    .w_valid       (w_slot.valid_l),
    .m1_valid      (m1_slot.valid_l),
    .m2_valid      (m2_slot.valid_l),
    .m3_valid      (m3_slot.valid_l),
    .w_v           (w_y[4:0]),
    .m1_u          (m1_u),
    .base_x        (base_x_l),
    .base_y        (base_y_l),
    .step_down_x   (step_down_x_l),
    .step_down_y   (step_down_y_l),
    .step_across_x (step_across_x_l),
    .step_across_y (step_across_y_l),
    .cross_x       (cross_x_l),
    .cross_y       (cross_y_l),
    .a_px          (a_px_l),
    .a_py          (a_py_l)
  );

  wrp_mesh_interp u_interp_r (
    .clk           (clk),
    .advance       (advance),
    .w_valid       (w_slot.valid_r),
    .m1_valid      (m1_slot.valid_r),
    .m2_valid      (m2_slot.valid_r),
    .m3_valid      (m3_slot.valid_r),
    .w_v           (w_y[4:0]),
    .m1_u          (m1_u),
    .base_x        (base_x_r),
    .base_y        (base_y_r),
    .step_down_x   (step_down_x_r),
    .step_down_y   (step_down_y_r),
    .step_across_x (step_across_x_r),
    .step_across_y (step_across_y_r),
    .cross_x       (cross_x_r),
    .cross_y       (cross_y_r),
    .a_px          (a_px_r),
    .a_py          (a_py_r)
  );

  // Busy
  // Registered, so it shows the state of the cycle before; frame_begin sets it
  // at once so that the frame is never seen idle at its start.
  assign pipe_busy = w_slot.valid_l || w_slot.valid_r || m1_slot.valid_l || m1_slot.valid_r || m2_slot.valid_l || m2_slot.valid_r || m3_slot.valid_l || m3_slot.valid_r || a_valid_l || a_valid_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
    end else begin
      front_busy <= frame_begin || walker_active || fetch_busy || fill_busy || pipe_busy;
    end
  end

  // The cell entered must be the cell whose corners were loaded
  always @(posedge clk) begin
    if (rst_n && cell_entered) begin
      assert (w_slot.cell_start && (w_x[11:5] == target_cell) && (w_y[11:5] == target_band))
      else $error("corners loaded for another cell than the one entered");
    end
  end

endmodule
