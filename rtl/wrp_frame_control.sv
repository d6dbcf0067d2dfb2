// Frame control on the always-on branch of core_clk. A synchronized start
// request with no frame active copies the holding set into the snapshot,
// acknowledges, pulses frame_begin and opens the root clock gate. The frame
// stays active until the walker is done and every unit has drained, so the
// gate closes only with no pixel queued and no AXI burst outstanding. It also
// answers the configuration side's status samples and keeps the counters.
module wrp_frame_control (
  input  logic         clk,
  input  logic         rst_n,

  // start handshake and holding set (configuration domain)
  input  logic         start_req,
  output logic         start_ack,
  input  logic [11:0]  hold_view_width,
  input  logic [11:0]  hold_view_height,
  input  logic [11:0]  hold_source_width,
  input  logic [11:0]  hold_source_height,
  input  logic [39:5]  hold_source_base,
  input  logic [15:5]  hold_source_stride,
  input  logic [39:9]  hold_mesh_left_base,
  input  logic [39:9]  hold_mesh_right_base,
  input  logic [15:9]  hold_mesh_stride,
  input  logic [11:1]  hold_fovea_left_x0,
  input  logic [11:1]  hold_fovea_left_x1,
  input  logic [11:1]  hold_fovea_left_y0,
  input  logic [11:1]  hold_fovea_left_y1,
  input  logic [11:1]  hold_fovea_right_x0,
  input  logic [11:1]  hold_fovea_right_x1,
  input  logic [11:1]  hold_fovea_right_y0,
  input  logic [11:1]  hold_fovea_right_y1,

  // snapshot
  output logic         frame_begin,
  output logic [11:0]  view_width,
  output logic [11:0]  view_height,
  output logic [11:0]  source_width,
  output logic [11:0]  source_height,
  output logic [39:5]  source_base,
  output logic [15:5]  source_stride,
  output logic [39:9]  mesh_left_base,
  output logic [39:9]  mesh_right_base,
  output logic [15:9]  mesh_stride,
  output logic [11:0]  fovea_left_x0,
  output logic [11:0]  fovea_left_x1,
  output logic [11:0]  fovea_left_y0,
  output logic [11:0]  fovea_left_y1,
  output logic [11:0]  fovea_right_x0,
  output logic [11:0]  fovea_right_x1,
  output logic [11:0]  fovea_right_y0,
  output logic [11:0]  fovea_right_y1,

  // drain and errors (gated domain)
  input  logic         front_busy,
  input  logic         cache_busy,
  input  logic         filter_busy_l,
  input  logic         filter_busy_r,
  input  logic         output_busy_l,
  input  logic         output_busy_r,
  input  logic         axi_error,
  output logic         root_enable,

  // status handshake (configuration domain)
  input  logic         status_req,
  output logic         status_ack,
  output logic         status_frame_active,
  output logic [15:0]  status_frame_count,
  output logic [15:0]  status_axi_error_count
);

  // Start handshake
  logic start_req_sync;
  logic frame_active;
  logic frame_start;
  logic frame_done;

  wrp_synchronizer #(.WIDTH(1)) u_start_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_req),
    .data_out (start_req_sync)
  );

  assign frame_start = start_req_sync & !start_ack & !frame_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
    end else if (frame_start) begin
      start_ack <= 1'b1;
    end else if (!start_req_sync) begin
      start_ack <= 1'b0;
    end
  end

  // Snapshot, loaded only while start_req is seen high and the holding set
  // is therefore stable
  logic [11:1] snapshot_fovea_left_x0;
  logic [11:1] snapshot_fovea_left_x1;
  logic [11:1] snapshot_fovea_left_y0;
  logic [11:1] snapshot_fovea_left_y1;
  logic [11:1] snapshot_fovea_right_x0;
  logic [11:1] snapshot_fovea_right_x1;
  logic [11:1] snapshot_fovea_right_y0;
  logic [11:1] snapshot_fovea_right_y1;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      view_width <= hold_view_width;
      view_height <= hold_view_height;
      source_width <= hold_source_width;
      source_height <= hold_source_height;
      source_base <= hold_source_base;
      source_stride <= hold_source_stride;
      mesh_left_base <= hold_mesh_left_base;
      mesh_right_base <= hold_mesh_right_base;
      mesh_stride <= hold_mesh_stride;
      snapshot_fovea_left_x0 <= hold_fovea_left_x0;
      snapshot_fovea_left_x1 <= hold_fovea_left_x1;
      snapshot_fovea_left_y0 <= hold_fovea_left_y0;
      snapshot_fovea_left_y1 <= hold_fovea_left_y1;
      snapshot_fovea_right_x0 <= hold_fovea_right_x0;
      snapshot_fovea_right_x1 <= hold_fovea_right_x1;
      snapshot_fovea_right_y0 <= hold_fovea_right_y0;
      snapshot_fovea_right_y1 <= hold_fovea_right_y1;
    end
  end

  assign fovea_left_x0 = {snapshot_fovea_left_x0, 1'b0};
  assign fovea_left_x1 = {snapshot_fovea_left_x1, 1'b0};
  assign fovea_left_y0 = {snapshot_fovea_left_y0, 1'b0};
  assign fovea_left_y1 = {snapshot_fovea_left_y1, 1'b0};
  assign fovea_right_x0 = {snapshot_fovea_right_x0, 1'b0};
  assign fovea_right_x1 = {snapshot_fovea_right_x1, 1'b0};
  assign fovea_right_y0 = {snapshot_fovea_right_y0, 1'b0};
  assign fovea_right_y1 = {snapshot_fovea_right_y1, 1'b0};

  // Frame activity and drain
  // The busy inputs are ignored for the first cycles of a frame, until the
  // units have seen frame_begin and raised them.
  logic       idle_q;
  logic [2:0] holdoff;

  assign frame_done = frame_active & idle_q & (holdoff == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_begin <= 1'b0;
      holdoff <= 3'd0;
      idle_q <= 1'b0;
    end else begin
      frame_begin <= frame_start;
      idle_q <= !(front_busy | cache_busy | filter_busy_l | filter_busy_r | output_busy_l | output_busy_r);
      if (frame_start) begin
        frame_active <= 1'b1;
        holdoff <= 3'd7;
      end else begin
        if (frame_done) begin
          frame_active <= 1'b0;
        end
        if (holdoff != 3'd0) begin
          holdoff <= holdoff - 3'd1;
        end
      end
    end
  end

  // Busy raised in time
  always_ff @(posedge clk) begin
    if (rst_n && frame_active && holdoff == 3'd1) begin
      assert (!idle_q)
        else $error("no unit busy after frame_begin");
    end
  end

  // Root clock gate
  // root_open records whether the gated clock had an edge at the last edge
  // of clk, so a pulse from the gated domain is counted once.
  logic root_enable_q;
  logic root_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable_q <= 1'b0;
      root_open <= 1'b1;
    end else begin
      root_enable_q <= frame_start | (frame_active & !frame_done);
      root_open <= root_enable;
    end
  end

  assign root_enable = root_enable_q | !rst_n;

  // Counters
  logic [15:0] frame_count;
  logic [15:0] axi_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      axi_error_count <= 16'd0;
    end else begin
      if (frame_done && frame_count != 16'hFFFF) begin
        frame_count <= frame_count + 16'd1;
      end
      if (axi_error && root_open && axi_error_count != 16'hFFFF) begin
        axi_error_count <= axi_error_count + 16'd1;
      end
    end
  end

  // Status responder
  logic status_req_sync;
  logic status_capture;

  wrp_synchronizer #(.WIDTH(1)) u_status_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_req),
    .data_out (status_req_sync)
  );

  assign status_capture = status_req_sync & !status_ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_frame_active <= frame_active;
      status_frame_count <= frame_count;
      status_axi_error_count <= axi_error_count;
    end
  end

endmodule
