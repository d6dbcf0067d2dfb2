// Hamilton-WRP top level
module hamilton_wrp #(
  parameter int CACHE_LINES = 128
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         reset_core_n,
  input  logic         reset_cfg_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // pixel streams
  output logic [31:0]  pix_l_data,
  output logic         pix_l_valid,
  input  logic         pix_l_ready,
  output logic [31:0]  pix_r_data,
  output logic         pix_r_valid,
  input  logic         pix_r_ready,

  // register port and frame start
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         frame_start,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;

  wrp_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (reset_core_n),
    .rst_n   (core_rst_n)
  );

  wrp_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (reset_cfg_n),
    .rst_n   (cfg_rst_n)
  );

  // Root clock gate
  logic root_enable;
  logic core_gclk;

  wrp_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  // Register port
  logic        start_req;
  logic        start_ack;
  logic        status_req;
  logic        status_ack;
  logic        status_frame_active;
  logic [15:0] status_frame_count;
  logic [15:0] status_axi_error_count;
  logic [11:0] hold_view_width;
  logic [11:0] hold_view_height;
  logic [11:0] hold_source_width;
  logic [11:0] hold_source_height;
  logic [39:5] hold_source_base;
  logic [15:5] hold_source_stride;
  logic [39:9] hold_mesh_left_base;
  logic [39:9] hold_mesh_right_base;
  logic [15:9] hold_mesh_stride;
  logic [11:1] hold_fovea_left_x0;
  logic [11:1] hold_fovea_left_x1;
  logic [11:1] hold_fovea_left_y0;
  logic [11:1] hold_fovea_left_y1;
  logic [11:1] hold_fovea_right_x0;
  logic [11:1] hold_fovea_right_x1;
  logic [11:1] hold_fovea_right_y0;
  logic [11:1] hold_fovea_right_y1;

  wrp_register_port u_register_port (
    .clk                    (cfg_clk),
    .rst_n                  (cfg_rst_n),
    .core_rst_n             (core_rst_n),
    .cfg_req                (cfg_req),
    .cfg_we                 (cfg_we),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .frame_start            (frame_start),
    .start_req              (start_req),
    .start_ack              (start_ack),
    .hold_view_width        (hold_view_width),
    .hold_view_height       (hold_view_height),
    .hold_source_width      (hold_source_width),
    .hold_source_height     (hold_source_height),
    .hold_source_base       (hold_source_base),
    .hold_source_stride     (hold_source_stride),
    .hold_mesh_left_base    (hold_mesh_left_base),
    .hold_mesh_right_base   (hold_mesh_right_base),
    .hold_mesh_stride       (hold_mesh_stride),
    .hold_fovea_left_x0     (hold_fovea_left_x0),
    .hold_fovea_left_x1     (hold_fovea_left_x1),
    .hold_fovea_left_y0     (hold_fovea_left_y0),
    .hold_fovea_left_y1     (hold_fovea_left_y1),
    .hold_fovea_right_x0    (hold_fovea_right_x0),
    .hold_fovea_right_x1    (hold_fovea_right_x1),
    .hold_fovea_right_y0    (hold_fovea_right_y0),
    .hold_fovea_right_y1    (hold_fovea_right_y1),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_frame_active    (status_frame_active),
    .status_frame_count     (status_frame_count),
    .status_axi_error_count (status_axi_error_count)
  );

  // Frame control, on the always-on clock
  logic        frame_begin;
  logic [11:0] view_width;
  logic [11:0] view_height;
  logic [11:0] source_width;
  logic [11:0] source_height;
  logic [39:5] source_base;
  logic [15:5] source_stride;
  logic [39:9] mesh_left_base;
  logic [39:9] mesh_right_base;
  logic [15:9] mesh_stride;
  logic [11:0] fovea_left_x0;
  logic [11:0] fovea_left_x1;
  logic [11:0] fovea_left_y0;
  logic [11:0] fovea_left_y1;
  logic [11:0] fovea_right_x0;
  logic [11:0] fovea_right_x1;
  logic [11:0] fovea_right_y0;
  logic [11:0] fovea_right_y1;
  logic        front_busy;
  logic        cache_busy;
  logic        filter_busy_l;
  logic        filter_busy_r;
  logic        output_busy_l;
  logic        output_busy_r;
  logic        axi_error;

  wrp_frame_control u_frame_control (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .start_req              (start_req),
    .start_ack              (start_ack),
    .hold_view_width        (hold_view_width),
    .hold_view_height       (hold_view_height),
    .hold_source_width      (hold_source_width),
    .hold_source_height     (hold_source_height),
    .hold_source_base       (hold_source_base),
    .hold_source_stride     (hold_source_stride),
    .hold_mesh_left_base    (hold_mesh_left_base),
    .hold_mesh_right_base   (hold_mesh_right_base),
    .hold_mesh_stride       (hold_mesh_stride),
    .hold_fovea_left_x0     (hold_fovea_left_x0),
    .hold_fovea_left_x1     (hold_fovea_left_x1),
    .hold_fovea_left_y0     (hold_fovea_left_y0),
    .hold_fovea_left_y1     (hold_fovea_left_y1),
    .hold_fovea_right_x0    (hold_fovea_right_x0),
    .hold_fovea_right_x1    (hold_fovea_right_x1),
    .hold_fovea_right_y0    (hold_fovea_right_y0),
    .hold_fovea_right_y1    (hold_fovea_right_y1),
    .frame_begin            (frame_begin),
    .view_width             (view_width),
    .view_height            (view_height),
    .source_width           (source_width),
    .source_height          (source_height),
    .source_base            (source_base),
    .source_stride          (source_stride),
    .mesh_left_base         (mesh_left_base),
    .mesh_right_base        (mesh_right_base),
    .mesh_stride            (mesh_stride),
    .fovea_left_x0          (fovea_left_x0),
    .fovea_left_x1          (fovea_left_x1),
    .fovea_left_y0          (fovea_left_y0),
    .fovea_left_y1          (fovea_left_y1),
    .fovea_right_x0         (fovea_right_x0),
    .fovea_right_x1         (fovea_right_x1),
    .fovea_right_y0         (fovea_right_y0),
    .fovea_right_y1         (fovea_right_y1),
    .front_busy             (front_busy),
    .cache_busy             (cache_busy),
    .filter_busy_l          (filter_busy_l),
    .filter_busy_r          (filter_busy_r),
    .output_busy_l          (output_busy_l),
    .output_busy_r          (output_busy_r),
    .axi_error              (axi_error),
    .root_enable            (root_enable),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_frame_active    (status_frame_active),
    .status_frame_count     (status_frame_count),
    .status_axi_error_count (status_axi_error_count)
  );

  // Pipeline enable
  logic advance;
  logic miss_flag;
  logic conflict_flag;
  logic output_flag_l;
  logic output_flag_r;

  wrp_stall_control u_stall_control (
    .miss_flag     (miss_flag),
    .conflict_flag (conflict_flag),
    .output_flag_l (output_flag_l),
    .output_flag_r (output_flag_r),
    .advance       (advance)
  );

  // Walker, mesh and fill-ahead
  logic         w_valid_l;
  logic         w_valid_r;
  logic [11:0]  w_x;
  logic [11:0]  w_y;
  logic         a_valid_l;
  logic         a_valid_r;
  logic         a_periph_l;
  logic         a_periph_r;
  logic         a_first;
  logic         a_cell_start;
  logic [17:0]  a_px_l;
  logic [17:0]  a_py_l;
  logic [17:0]  a_px_r;
  logic [17:0]  a_py_r;
  logic         mesh_req_valid;
  logic         mesh_req_ready;
  logic [39:0]  mesh_req_addr;
  logic [7:0]   mesh_req_len;
  logic         mesh_beat_valid;
  logic         mesh_beat_ready;
  logic [127:0] mesh_beat_data;
  logic         mesh_beat_last;
  logic         probe_valid;
  logic         probe_ready;
  logic [8:0]   probe_tx;
  logic [8:0]   probe_ty;

  wrp_front u_front (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .advance         (advance),
    .frame_begin     (frame_begin),
    .view_width      (view_width),
    .view_height     (view_height),
    .fovea_left_x0   (fovea_left_x0),
    .fovea_left_x1   (fovea_left_x1),
    .fovea_left_y0   (fovea_left_y0),
    .fovea_left_y1   (fovea_left_y1),
    .fovea_right_x0  (fovea_right_x0),
    .fovea_right_x1  (fovea_right_x1),
    .fovea_right_y0  (fovea_right_y0),
    .fovea_right_y1  (fovea_right_y1),
    .mesh_left_base  (mesh_left_base),
    .mesh_right_base (mesh_right_base),
    .mesh_stride     (mesh_stride),
    .source_width    (source_width),
    .source_height   (source_height),
    .front_busy      (front_busy),
    .w_valid_l       (w_valid_l),
    .w_valid_r       (w_valid_r),
    .w_x             (w_x),
    .w_y             (w_y),
    .a_valid_l       (a_valid_l),
    .a_valid_r       (a_valid_r),
    .a_periph_l      (a_periph_l),
    .a_periph_r      (a_periph_r),
    .a_first         (a_first),
    .a_cell_start    (a_cell_start),
    .a_px_l          (a_px_l),
    .a_py_l          (a_py_l),
    .a_px_r          (a_px_r),
    .a_py_r          (a_py_r),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_len    (mesh_req_len),
    .mesh_beat_valid (mesh_beat_valid),
    .mesh_beat_ready (mesh_beat_ready),
    .mesh_beat_data  (mesh_beat_data),
    .mesh_beat_last  (mesh_beat_last),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready),
    .probe_tx        (probe_tx),
    .probe_ty        (probe_ty)
  );

  // Source cache and AXI master
  logic         alloc_valid;
  logic         alloc_prefetch;
  logic         e_valid_l;
  logic         e_valid_r;
  logic         e_periph_l;
  logic         e_periph_r;
  logic         e_first;
  logic [479:0] e_quads_l;
  logic [479:0] e_quads_r;
  logic [3:0]   e_xsel_l;
  logic [3:0]   e_ysel_l;
  logic [3:0]   e_xsel_r;
  logic [3:0]   e_ysel_r;
  logic [5:0]   e_fx_l;
  logic [5:0]   e_fy_l;
  logic [5:0]   e_fx_r;
  logic [5:0]   e_fy_r;

  wrp_source_cache #(
    .CACHE_LINES (CACHE_LINES)
  ) u_cache (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .advance         (advance),
    .frame_begin     (frame_begin),
    .source_base     (source_base),
    .source_stride   (source_stride),
    .source_width    (source_width),
    .source_height   (source_height),
    .cache_busy      (cache_busy),
    .miss_flag       (miss_flag),
    .conflict_flag   (conflict_flag),
    .axi_error       (axi_error),
    .alloc_valid     (alloc_valid),
    .alloc_prefetch  (alloc_prefetch),
    .a_valid_l       (a_valid_l),
    .a_valid_r       (a_valid_r),
    .a_periph_l      (a_periph_l),
    .a_periph_r      (a_periph_r),
    .a_first         (a_first),
    .a_cell_start    (a_cell_start),
    .a_px_l          (a_px_l),
    .a_py_l          (a_py_l),
    .a_px_r          (a_px_r),
    .a_py_r          (a_py_r),
    .e_valid_l       (e_valid_l),
    .e_valid_r       (e_valid_r),
    .e_periph_l      (e_periph_l),
    .e_periph_r      (e_periph_r),
    .e_first         (e_first),
    .e_quads_l       (e_quads_l),
    .e_quads_r       (e_quads_r),
    .e_xsel_l        (e_xsel_l),
    .e_ysel_l        (e_ysel_l),
    .e_xsel_r        (e_xsel_r),
    .e_ysel_r        (e_ysel_r),
    .e_fx_l          (e_fx_l),
    .e_fy_l          (e_fy_l),
    .e_fx_r          (e_fx_r),
    .e_fy_r          (e_fy_r),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_len    (mesh_req_len),
    .mesh_beat_valid (mesh_beat_valid),
    .mesh_beat_ready (mesh_beat_ready),
    .mesh_beat_data  (mesh_beat_data),
    .mesh_beat_last  (mesh_beat_last),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready),
    .probe_tx        (probe_tx),
    .probe_ty        (probe_ty),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast)
  );

  // Filters
  logic        pixel_valid_l;
  logic        pixel_valid_r;
  logic [31:0] pixel_data_l;
  logic [31:0] pixel_data_r;

  wrp_bilinear_filter u_filter_left (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .e_valid     (e_valid_l),
    .e_periph    (e_periph_l),
    .e_first     (e_first),
    .e_quads     (e_quads_l),
    .e_xsel      (e_xsel_l),
    .e_ysel      (e_ysel_l),
    .e_fx        (e_fx_l),
    .e_fy        (e_fy_l),
    .filter_busy (filter_busy_l),
    .pixel_valid (pixel_valid_l),
    .pixel_data  (pixel_data_l)
  );

  wrp_bilinear_filter u_filter_right (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .e_valid     (e_valid_r),
    .e_periph    (e_periph_r),
    .e_first     (e_first),
    .e_quads     (e_quads_r),
    .e_xsel      (e_xsel_r),
    .e_ysel      (e_ysel_r),
    .e_fx        (e_fx_r),
    .e_fy        (e_fy_r),
    .filter_busy (filter_busy_r),
    .pixel_valid (pixel_valid_r),
    .pixel_data  (pixel_data_r)
  );

  // East port
  logic pop_l;
  logic pop_r;

  wrp_pixel_output u_output_left (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .pixel_valid (pixel_valid_l),
    .pixel_data  (pixel_data_l),
    .output_flag (output_flag_l),
    .output_busy (output_busy_l),
    .pop         (pop_l),
    .pix_data    (pix_l_data),
    .pix_valid   (pix_l_valid),
    .pix_ready   (pix_l_ready)
  );

  wrp_pixel_output u_output_right (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .pixel_valid (pixel_valid_r),
    .pixel_data  (pixel_data_r),
    .output_flag (output_flag_r),
    .output_busy (output_busy_r),
    .pop         (pop_r),
    .pix_data    (pix_r_data),
    .pix_valid   (pix_r_valid),
    .pix_ready   (pix_r_ready)
  );

  // Pipeline checks
  // Assertions and their counters only, on the gated clock of the pipeline.
  // Nothing reads the instance, so synthesis removes it.
  wrp_pipeline_checks u_pipeline_checks (
    .clk            (core_gclk),
    .rst_n          (core_rst_n),
    .frame_begin    (frame_begin),
    .advance        (advance),
    .miss_flag      (miss_flag),
    .conflict_flag  (conflict_flag),
    .output_flag_l  (output_flag_l),
    .output_flag_r  (output_flag_r),
    .w_valid_l      (w_valid_l),
    .w_valid_r      (w_valid_r),
    .w_x            (w_x),
    .w_y            (w_y),
    .pixel_valid_l  (pixel_valid_l),
    .pixel_valid_r  (pixel_valid_r),
    .pop_l          (pop_l),
    .pop_r          (pop_r),
    .pix_l_valid    (pix_l_valid),
    .pix_r_valid    (pix_r_valid),
    .alloc_valid    (alloc_valid),
    .alloc_prefetch (alloc_prefetch),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr)
  );

endmodule
