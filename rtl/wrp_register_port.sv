// Register port, configuration registers and frame start on cfg_clk. An
// accepted frame start copies the registers into the holding set and raises
// start_req to the core domain. A further start while the set is full is
// dropped and counted. Core-side status arrives by a continuous four-phase
// sampling handshake and is kept in a shadow that register reads return.
module wrp_register_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         frame_start,

  // start handshake and holding set
  output logic         start_req,
  input  logic         start_ack,
  output logic [11:0]  hold_view_width,
  output logic [11:0]  hold_view_height,
  output logic [11:0]  hold_source_width,
  output logic [11:0]  hold_source_height,
  output logic [39:5]  hold_source_base,
  output logic [15:5]  hold_source_stride,
  output logic [39:9]  hold_mesh_left_base,
  output logic [39:9]  hold_mesh_right_base,
  output logic [15:9]  hold_mesh_stride,
  output logic [11:1]  hold_fovea_left_x0,
  output logic [11:1]  hold_fovea_left_x1,
  output logic [11:1]  hold_fovea_left_y0,
  output logic [11:1]  hold_fovea_left_y1,
  output logic [11:1]  hold_fovea_right_x0,
  output logic [11:1]  hold_fovea_right_x1,
  output logic [11:1]  hold_fovea_right_y0,
  output logic [11:1]  hold_fovea_right_y1,

  // status handshake
  output logic         status_req,
  input  logic         status_ack,
  input  logic         status_frame_active,
  input  logic [15:0]  status_frame_count,
  input  logic [15:0]  status_axi_error_count
);

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL              = 8'h00;
  localparam logic [7:0] ADDR_STATUS               = 8'h04;
  localparam logic [7:0] ADDR_VIEW_SIZE            = 8'h08;
  localparam logic [7:0] ADDR_SOURCE_SIZE          = 8'h0C;
  localparam logic [7:0] ADDR_SOURCE_BASE_LOW      = 8'h10;
  localparam logic [7:0] ADDR_SOURCE_BASE_HIGH     = 8'h14;
  localparam logic [7:0] ADDR_SOURCE_STRIDE        = 8'h18;
  localparam logic [7:0] ADDR_MESH_LEFT_BASE_LOW   = 8'h1C;
  localparam logic [7:0] ADDR_MESH_LEFT_BASE_HIGH  = 8'h20;
  localparam logic [7:0] ADDR_MESH_RIGHT_BASE_LOW  = 8'h24;
  localparam logic [7:0] ADDR_MESH_RIGHT_BASE_HIGH = 8'h28;
  localparam logic [7:0] ADDR_MESH_STRIDE          = 8'h2C;
  localparam logic [7:0] ADDR_FOVEA_LEFT_X         = 8'h30;
  localparam logic [7:0] ADDR_FOVEA_LEFT_Y         = 8'h34;
  localparam logic [7:0] ADDR_FOVEA_RIGHT_X        = 8'h38;
  localparam logic [7:0] ADDR_FOVEA_RIGHT_Y        = 8'h3C;
  localparam logic [7:0] ADDR_FRAME_COUNT          = 8'h40;
  localparam logic [7:0] ADDR_DROP_COUNT           = 8'h44;
  localparam logic [7:0] ADDR_AXI_ERROR_COUNT      = 8'h48;

  // Core reset seen from this domain
  // The view falls with the core's synchronized reset, without waiting for an
  // edge of this clock, and is released through two flops. A frame start is
  // judged by it at the edge that samples the pulse, so a pulse sampled after
  // the fall is ignored and one sampled before it is accepted and waits.
  logic core_running;

  wrp_reset_sync u_core_running_sync (
    .clk     (clk),
    .reset_n (core_rst_n),
    .rst_n   (core_running)
  );

  // Input registers
  // frame_start_q can go metastable when the view falls at its edge. It has
  // a full cycle to settle before start_accept uses it, as the second stage of
  // a synchronizer would.
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        frame_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
      frame_start_q <= frame_start & core_running;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_we;
    address_q <= cfg_addr;
    write_data_q <= cfg_wdata;
  end

  // Configuration registers
  logic        control_enable;
  logic [11:0] view_width;
  logic [11:0] view_height;
  logic [11:0] source_width;
  logic [11:0] source_height;
  logic [39:5] source_base;
  logic [15:5] source_stride;
  logic [39:9] mesh_left_base;
  logic [39:9] mesh_right_base;
  logic [15:9] mesh_stride;
  logic [11:1] fovea_left_x0;
  logic [11:1] fovea_left_x1;
  logic [11:1] fovea_left_y0;
  logic [11:1] fovea_left_y1;
  logic [11:1] fovea_right_x0;
  logic [11:1] fovea_right_x1;
  logic [11:1] fovea_right_y0;
  logic [11:1] fovea_right_y1;

  logic access;
  logic write_access;

  assign access = request_q & !cfg_ack;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      view_width <= '0;
      view_height <= '0;
      source_width <= '0;
      source_height <= '0;
      source_base <= '0;
      source_stride <= '0;
      mesh_left_base <= '0;
      mesh_right_base <= '0;
      mesh_stride <= '0;
      fovea_left_x0 <= '0;
      fovea_left_x1 <= '0;
      fovea_left_y0 <= '0;
      fovea_left_y1 <= '0;
      fovea_right_x0 <= '0;
      fovea_right_x1 <= '0;
      fovea_right_y0 <= '0;
      fovea_right_y1 <= '0;
    end else if (write_access) begin
      case (address_q)
        ADDR_CONTROL: begin
          control_enable <= write_data_q[0];
        end
        ADDR_VIEW_SIZE: begin
          view_width <= write_data_q[11:0];
          view_height <= write_data_q[27:16];
        end
        ADDR_SOURCE_SIZE: begin
          source_width <= write_data_q[11:0];
          source_height <= write_data_q[27:16];
        end
        ADDR_SOURCE_BASE_LOW: begin
          source_base[31:5] <= write_data_q[31:5];
        end
        ADDR_SOURCE_BASE_HIGH: begin
          source_base[39:32] <= write_data_q[7:0];
        end
        ADDR_SOURCE_STRIDE: begin
          source_stride <= write_data_q[15:5];
        end
        ADDR_MESH_LEFT_BASE_LOW: begin
          mesh_left_base[31:9] <= write_data_q[31:9];
        end
        ADDR_MESH_LEFT_BASE_HIGH: begin
          mesh_left_base[39:32] <= write_data_q[7:0];
        end
        ADDR_MESH_RIGHT_BASE_LOW: begin
          mesh_right_base[31:9] <= write_data_q[31:9];
        end
        ADDR_MESH_RIGHT_BASE_HIGH: begin
          mesh_right_base[39:32] <= write_data_q[7:0];
        end
        ADDR_MESH_STRIDE: begin
          mesh_stride <= write_data_q[15:9];
        end
        ADDR_FOVEA_LEFT_X: begin
          fovea_left_x0 <= write_data_q[11:1];
          fovea_left_x1 <= write_data_q[27:17];
        end
        ADDR_FOVEA_LEFT_Y: begin
          fovea_left_y0 <= write_data_q[11:1];
          fovea_left_y1 <= write_data_q[27:17];
        end
        ADDR_FOVEA_RIGHT_X: begin
          fovea_right_x0 <= write_data_q[11:1];
          fovea_right_x1 <= write_data_q[27:17];
        end
        ADDR_FOVEA_RIGHT_Y: begin
          fovea_right_y0 <= write_data_q[11:1];
          fovea_right_y1 <= write_data_q[27:17];
        end
        default: begin
        end
      endcase
    end
  end

  // Frame start
  // The holding set stays full from an accepted start until the core has
  // raised and dropped start_ack. A start_ack left high by the core when this
  // domain is reset falls long before the minimum reset length has passed.
  logic        start_ack_sync;
  logic        start_released;
  logic        holding_full;
  logic        start_accept;
  logic [15:0] drop_count;

  wrp_synchronizer #(.WIDTH(1)) u_start_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_ack),
    .data_out (start_ack_sync)
  );

  assign start_accept = frame_start_q & control_enable;
  assign holding_full = start_req | start_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      start_released <= 1'b0;
    end else if (start_req) begin
      if (start_ack_sync) begin
        start_req <= 1'b0;
        start_released <= 1'b1;
      end
    end else if (start_released) begin
      if (!start_ack_sync) begin
        start_released <= 1'b0;
      end
    end else if (start_accept) begin
      start_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (start_accept && holding_full && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Holding set, without reset so that it stays stable while the core copies it
  always_ff @(posedge clk) begin
    if (start_accept && !holding_full) begin
      hold_view_width <= view_width;
      hold_view_height <= view_height;
      hold_source_width <= source_width;
      hold_source_height <= source_height;
      hold_source_base <= source_base;
      hold_source_stride <= source_stride;
      hold_mesh_left_base <= mesh_left_base;
      hold_mesh_right_base <= mesh_right_base;
      hold_mesh_stride <= mesh_stride;
      hold_fovea_left_x0 <= fovea_left_x0;
      hold_fovea_left_x1 <= fovea_left_x1;
      hold_fovea_left_y0 <= fovea_left_y0;
      hold_fovea_left_y1 <= fovea_left_y1;
      hold_fovea_right_x0 <= fovea_right_x0;
      hold_fovea_right_x1 <= fovea_right_x1;
      hold_fovea_right_y0 <= fovea_right_y0;
      hold_fovea_right_y1 <= fovea_right_y1;
    end
  end

  // Status sampling
  // status_req rises when status_ack is seen low and falls when it is seen
  // high. The shadow loads at that point, while the core holds its sample.
  // It reads zero while the core is in reset, as the core's counters do.
  logic        status_ack_sync;
  logic        status_load;
  logic        shadow_frame_active;
  logic [15:0] shadow_frame_count;
  logic [15:0] shadow_axi_error_count;

  wrp_synchronizer #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  assign status_load = status_req & status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_req) begin
      if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end else if (!status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      shadow_frame_active <= 1'b0;
      shadow_frame_count <= 16'd0;
      shadow_axi_error_count <= 16'd0;
    end else if (status_load) begin
      shadow_frame_active <= status_frame_active;
      shadow_frame_count <= status_frame_count;
      shadow_axi_error_count <= status_axi_error_count;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address_q)
      ADDR_CONTROL: begin
        read_value[0] = control_enable;
      end
      ADDR_STATUS: begin
        read_value[0] = shadow_frame_active;
        read_value[1] = holding_full;
        read_value[2] = !core_running;
      end
      ADDR_VIEW_SIZE: begin
        read_value[11:0] = view_width;
        read_value[27:16] = view_height;
      end
      ADDR_SOURCE_SIZE: begin
        read_value[11:0] = source_width;
        read_value[27:16] = source_height;
      end
      ADDR_SOURCE_BASE_LOW: begin
        read_value[31:5] = source_base[31:5];
      end
      ADDR_SOURCE_BASE_HIGH: begin
        read_value[7:0] = source_base[39:32];
      end
      ADDR_SOURCE_STRIDE: begin
        read_value[15:5] = source_stride;
      end
      ADDR_MESH_LEFT_BASE_LOW: begin
        read_value[31:9] = mesh_left_base[31:9];
      end
      ADDR_MESH_LEFT_BASE_HIGH: begin
        read_value[7:0] = mesh_left_base[39:32];
      end
      ADDR_MESH_RIGHT_BASE_LOW: begin
        read_value[31:9] = mesh_right_base[31:9];
      end
      ADDR_MESH_RIGHT_BASE_HIGH: begin
        read_value[7:0] = mesh_right_base[39:32];
      end
      ADDR_MESH_STRIDE: begin
        read_value[15:9] = mesh_stride;
      end
      ADDR_FOVEA_LEFT_X: begin
        read_value[11:1] = fovea_left_x0;
        read_value[27:17] = fovea_left_x1;
      end
      ADDR_FOVEA_LEFT_Y: begin
        read_value[11:1] = fovea_left_y0;
        read_value[27:17] = fovea_left_y1;
      end
      ADDR_FOVEA_RIGHT_X: begin
        read_value[11:1] = fovea_right_x0;
        read_value[27:17] = fovea_right_x1;
      end
      ADDR_FOVEA_RIGHT_Y: begin
        read_value[11:1] = fovea_right_y0;
        read_value[27:17] = fovea_right_y1;
      end
      ADDR_FRAME_COUNT: begin
        read_value[15:0] = shadow_frame_count;
      end
      ADDR_DROP_COUNT: begin
        read_value[15:0] = drop_count;
      end
      ADDR_AXI_ERROR_COUNT: begin
        read_value[15:0] = shadow_axi_error_count;
      end
      default: begin
      end
    endcase
  end

  // Start handshake check
  always_ff @(posedge clk) begin
    if (rst_n && start_accept && !holding_full) begin
      assert (!start_ack_sync)
        else $error("start_ack still high at a new frame start");
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= read_value;
    end else if (!request_q) begin
      cfg_ack <= 1'b0;
    end
  end

endmodule
