// Source cache, stages A to X and the E register. A finds the quads of each
// eye's footprint that are not already held, T looks their tiles up, Q offers
// early reads, B issues the demand reads, and the words come back through the
// bank data registers and delivery queues into the quad registers at X. A miss
// in T is registered into Q as the miss flag and looked up again from Q every
// cycle while the missing tiles are allocated and filled over AXI.
module wrp_source_cache #(
  parameter int CACHE_LINES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         frame_begin,
  input  logic [39:5]  source_base,
  input  logic [15:5]  source_stride,
  input  logic [11:0]  source_width,
  input  logic [11:0]  source_height,
  output logic         cache_busy,
  output logic         miss_flag,
  output logic         conflict_flag,
  output logic         axi_error,
  // tile allocation, read by the pipeline checks
  output logic         alloc_valid,
  output logic         alloc_prefetch,
  // A register
  input  logic         a_valid_l,
  input  logic         a_valid_r,
  input  logic         a_periph_l,
  input  logic         a_periph_r,
  input  logic         a_first,
  input  logic         a_cell_start,
  input  logic [17:0]  a_px_l,
  input  logic [17:0]  a_py_l,
  input  logic [17:0]  a_px_r,
  input  logic [17:0]  a_py_r,
  // E register
  output logic         e_valid_l,
  output logic         e_valid_r,
  output logic         e_periph_l,
  output logic         e_periph_r,
  output logic         e_first,
  output logic [479:0] e_quads_l,
  output logic [479:0] e_quads_r,
  output logic [3:0]   e_xsel_l,
  output logic [3:0]   e_ysel_l,
  output logic [3:0]   e_xsel_r,
  output logic [3:0]   e_ysel_r,
  output logic [5:0]   e_fx_l,
  output logic [5:0]   e_fy_l,
  output logic [5:0]   e_fx_r,
  output logic [5:0]   e_fy_r,
  // mesh rows
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [39:0]  mesh_req_addr,
  input  logic [7:0]   mesh_req_len,
  output logic         mesh_beat_valid,
  input  logic         mesh_beat_ready,
  output logic [127:0] mesh_beat_data,
  output logic         mesh_beat_last,
  // fill-ahead probes
  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [8:0]   probe_tx,
  input  logic [8:0]   probe_ty,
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
  input  logic         m_axi_rlast
);

  localparam int LINE_BITS = $clog2(CACHE_LINES);

  // Last source column and row, stable during a frame
  logic [11:0] last_x;
  logic [11:0] last_y;

  always_ff @(posedge clk) begin
    last_x <= source_width - 12'd1;
    last_y <= source_height - 12'd1;
  end

  // Stage A and the T register
  logic [1:0]            a_valid;
  logic [1:0][17:0]      a_px;
  logic [1:0][17:0]      a_py;
  logic [1:0][3:0]       t_fetch;
  logic [1:0][3:0]       t_port_valid;
  logic [1:0][3:0][8:0]  t_port_tx;
  logic [1:0][3:0][8:0]  t_port_ty;
  logic [1:0][3:0][1:0]  t_group;
  logic [1:0][3:0]       t_qy1;
  logic [1:0][3:0]       t_b2;
  logic [1:0][3:0]       t_xsel;
  logic [1:0][3:0]       t_ysel;
  logic [1:0][5:0]       t_fx;
  logic [1:0][5:0]       t_fy;

  assign a_valid = {a_valid_r, a_valid_l};
  assign a_px = {a_px_r, a_px_l};
  assign a_py = {a_py_r, a_py_l};

  for (genvar e = 0; e < 2; e++) begin : g_footprint
    wrp_footprint u_footprint (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .frame_begin  (frame_begin),
      .last_x       (last_x),
      .last_y       (last_y),
      .a_valid      (a_valid[e]),
      .a_px         (a_px[e]),
      .a_py         (a_py[e]),
      .t_fetch      (t_fetch[e]),
      .t_port_valid (t_port_valid[e]),
      .t_port_tx    (t_port_tx[e]),
      .t_port_ty    (t_port_ty[e]),
      .t_group      (t_group[e]),
      .t_qy1        (t_qy1[e]),
      .t_b2         (t_b2[e]),
      .t_xsel       (t_xsel[e]),
      .t_ysel       (t_ysel[e]),
      .t_fx         (t_fx[e]),
      .t_fy         (t_fy[e])
    );
  end

  // Slot sideband, T to E
  logic [1:0] t_valid;
  logic [1:0] q_valid;
  logic [1:0] b_valid;
  logic [1:0] s_valid;
  logic [1:0] d_valid;
  logic [1:0] x_valid;
  logic [1:0] e_valid;
  logic [1:0] t_periph;
  logic [1:0] q_periph;
  logic [1:0] b_periph;
  logic [1:0] s_periph;
  logic [1:0] d_periph;
  logic [1:0] x_periph;
  logic [1:0] e_periph;
  logic       t_first;
  logic       q_first;
  logic       b_first;
  logic       s_first;
  logic       d_first;
  logic       x_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 2'd0;
      q_valid <= 2'd0;
      b_valid <= 2'd0;
      s_valid <= 2'd0;
      d_valid <= 2'd0;
      x_valid <= 2'd0;
      e_valid <= 2'd0;
    end else if (advance) begin
      t_valid <= a_valid;
      q_valid <= t_valid;
      b_valid <= q_valid;
      s_valid <= b_valid;
      d_valid <= s_valid;
      x_valid <= d_valid;
      e_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t_periph <= {a_periph_r, a_periph_l};
      q_periph <= t_periph;
      b_periph <= q_periph;
      s_periph <= b_periph;
      d_periph <= s_periph;
      x_periph <= d_periph;
      e_periph <= x_periph;
      t_first <= a_first;
      q_first <= t_first;
      b_first <= q_first;
      s_first <= b_first;
      d_first <= s_first;
      x_first <= d_first;
      e_first <= x_first;
    end
  end

  assign e_valid_l = e_valid[0];
  assign e_valid_r = e_valid[1];
  assign e_periph_l = e_periph[0];
  assign e_periph_r = e_periph[1];

  // Q register
  logic [1:0][3:0]       q_fetch;
  logic [1:0][3:0]       q_pending;
  logic [1:0][3:0]       q_hit;
  logic [1:0][3:0][7:0]  q_address;
  logic [1:0][3:0]       q_b2;
  logic [1:0][3:0]       q_qy1;
  logic [1:0][3:0][1:0]  q_group;
  logic [1:0][3:0]       q_port_valid;
  logic [1:0][3:0][8:0]  q_port_tx;
  logic [1:0][3:0][8:0]  q_port_ty;
  logic [1:0][3:0]       q_xsel;
  logic [1:0][3:0]       q_ysel;
  logic [1:0][5:0]       q_fx;
  logic [1:0][5:0]       q_fy;

  // Tile lookup: the slot in T, or the slot in Q while the miss flag is set
  logic [1:0][3:0]                 port_valid;
  logic [1:0][3:0][8:0]            port_tx;
  logic [1:0][3:0][8:0]            port_ty;
  logic [1:0][3:0][1:0]            lookup_group;
  logic [1:0][3:0]                 lookup_qy1;
  logic [1:0][3:0]                 port_hit;
  logic [1:0][3:0]                 port_pending;
  logic [1:0][3:0][LINE_BITS-1:0]  port_line;
  logic [1:0][3:0]                 lookup_hit;
  logic [1:0][3:0][7:0]            lookup_address;

  assign port_valid = miss_flag ? q_port_valid : t_port_valid;
  assign port_tx = miss_flag ? q_port_tx : t_port_tx;
  assign port_ty = miss_flag ? q_port_ty : t_port_ty;
  assign lookup_group = miss_flag ? q_group : t_group;
  assign lookup_qy1 = miss_flag ? q_qy1 : t_qy1;

  for (genvar e = 0; e < 2; e++) begin : g_lookup_eye
    for (genvar p = 0; p < 4; p++) begin : g_parity
      assign lookup_hit[e][p] = port_hit[e][lookup_group[e][p]];
      assign lookup_address[e][p] = 8'({port_line[e][lookup_group[e][p]], lookup_qy1[e][p]});
    end
  end

  // Miss flag and allocation candidate
  logic       lookup_miss;
  logic [7:0] missing;
  logic [7:0] candidate_mask;
  logic       candidate_valid;
  logic [8:0] candidate_tx;
  logic [8:0] candidate_ty;

  assign lookup_miss = |(port_valid & ~port_hit);
  assign missing = port_valid & ~port_hit & ~port_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_flag <= 1'b0;
      candidate_mask <= 8'd0;
      candidate_valid <= 1'b0;
    end else if (frame_begin) begin
      miss_flag <= 1'b0;
      candidate_mask <= 8'd0;
      candidate_valid <= 1'b0;
    end else begin
      miss_flag <= (advance || miss_flag) && lookup_miss;
      candidate_mask <= (advance || miss_flag) ? missing : 8'd0;
      candidate_valid <= |candidate_mask;
    end
  end

  // The mask was taken from the slot that is now in Q, so its tiles are
  // picked from Q's ports one cycle later.
  always_ff @(posedge clk) begin
    for (int i = 7; i >= 0; i--) begin
      if (candidate_mask[i]) begin
        candidate_tx <= q_port_tx[i / 4][i % 4];
        candidate_ty <= q_port_ty[i / 4][i % 4];
      end
    end
  end

  // Probe register
  logic       probe_held;
  logic [8:0] probe_held_tx;
  logic [8:0] probe_held_ty;
  logic       probe_taken;
  logic       probe_accept;
  logic       probe_held_next;

  assign probe_accept = probe_valid && probe_ready;
  assign probe_held_next = !frame_begin && ((probe_held && !probe_taken) || probe_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_held <= 1'b0;
      probe_ready <= 1'b0;
    end else begin
      probe_held <= probe_held_next;
      probe_ready <= !probe_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_accept) begin
      probe_held_tx <= probe_tx;
      probe_held_ty <= probe_ty;
    end
  end

  // Tags
  logic [15:0]                 reference_valid;
  logic [15:0][LINE_BITS-1:0]  reference_line;
  logic                        demand_room;
  logic                        prefetch_room;
  logic [8:0]                  alloc_tx;
  logic [8:0]                  alloc_ty;
  logic [LINE_BITS-1:0]        alloc_line;
  logic [1:0]                  complete_valid;
  logic [1:0][LINE_BITS-1:0]   complete_line;
  logic                        tags_busy;
  logic [1:0][3:0]             b_fetch;
  logic [1:0][3:0][7:0]        b_address;

  for (genvar e = 0; e < 2; e++) begin : g_reference_eye
    for (genvar p = 0; p < 4; p++) begin : g_parity
      assign reference_valid[4 * e + p] = q_fetch[e][p] && q_hit[e][p];
      assign reference_line[4 * e + p] = q_address[e][p][LINE_BITS:1];
      assign reference_valid[8 + 4 * e + p] = b_fetch[e][p];
      assign reference_line[8 + 4 * e + p] = b_address[e][p][LINE_BITS:1];
    end
  end

  wrp_tile_tags #(
    .CACHE_LINES (CACHE_LINES)
  ) u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_begin     (frame_begin),
    .cell_clear      (advance && a_cell_start),
    .port_valid      (port_valid),
    .port_tx         (port_tx),
    .port_ty         (port_ty),
    .port_hit        (port_hit),
    .port_pending    (port_pending),
    .port_line       (port_line),
    .demand_valid    (candidate_valid),
    .demand_tx       (candidate_tx),
    .demand_ty       (candidate_ty),
    .probe_valid     (probe_held),
    .probe_tx        (probe_held_tx),
    .probe_ty        (probe_held_ty),
    .probe_taken     (probe_taken),
    .reference_valid (reference_valid),
    .reference_line  (reference_line),
    .demand_room     (demand_room),
    .prefetch_room   (prefetch_room),
    .alloc_valid     (alloc_valid),
    .alloc_prefetch  (alloc_prefetch),
    .alloc_tx        (alloc_tx),
    .alloc_ty        (alloc_ty),
    .alloc_line      (alloc_line),
    .complete_valid  (complete_valid),
    .complete_line   (complete_line),
    .tags_busy       (tags_busy)
  );

  // Q register loads
  logic [1:0][3:0] early_issued;
  logic [1:0][3:0] demand_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_fetch <= '0;
      q_pending <= '0;
      q_hit <= '0;
      q_port_valid <= '0;
    end else if (advance) begin
      q_fetch <= t_fetch;
      q_pending <= t_fetch;
      q_hit <= lookup_hit;
      q_port_valid <= t_port_valid;
    end else begin
      q_pending <= q_pending & ~early_issued;
      if (miss_flag) begin
        q_hit <= lookup_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance || miss_flag) begin
      q_address <= lookup_address;
    end
    if (advance) begin
      q_b2 <= t_b2;
      q_qy1 <= t_qy1;
      q_group <= t_group;
      q_port_tx <= t_port_tx;
      q_port_ty <= t_port_ty;
      q_xsel <= t_xsel;
      q_ysel <= t_ysel;
      q_fx <= t_fx;
      q_fy <= t_fy;
    end
  end

  logic [3:0] q_same_bank;
  logic [3:0] q_same_word;

  for (genvar p = 0; p < 4; p++) begin : g_q_pair
    assign q_same_bank[p] = q_b2[0][p] == q_b2[1][p];
    assign q_same_word[p] = q_address[0][p] == q_address[1][p];
  end

  // B register
  logic [1:0][3:0]       b_pending;
  logic [1:0][3:0]       b_b2;
  logic [3:0]            b_same_bank;
  logic [3:0]            b_same_word;
  logic [1:0][3:0]       b_xsel;
  logic [1:0][3:0]       b_ysel;
  logic [1:0][5:0]       b_fx;
  logic [1:0][5:0]       b_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fetch <= '0;
      b_pending <= '0;
    end else if (advance) begin
      b_fetch <= q_fetch;
      b_pending <= q_pending & ~early_issued;
    end else begin
      b_pending <= b_pending & ~demand_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_address <= q_address;
      b_b2 <= q_b2;
      b_same_bank <= q_same_bank;
      b_same_word <= q_same_word;
      b_xsel <= q_xsel;
      b_ysel <= q_ysel;
      b_fx <= q_fx;
      b_fy <= q_fy;
    end
  end

  // S, D and X registers
  logic [1:0][3:0] s_fetch;
  logic [1:0][3:0] d_fetch;
  logic [1:0][3:0] x_fetch;
  logic [1:0][3:0] s_xsel;
  logic [1:0][3:0] d_xsel;
  logic [1:0][3:0] x_xsel;
  logic [1:0][3:0] e_xsel;
  logic [1:0][3:0] s_ysel;
  logic [1:0][3:0] d_ysel;
  logic [1:0][3:0] x_ysel;
  logic [1:0][3:0] e_ysel;
  logic [1:0][5:0] s_fx;
  logic [1:0][5:0] d_fx;
  logic [1:0][5:0] x_fx;
  logic [1:0][5:0] e_fx;
  logic [1:0][5:0] s_fy;
  logic [1:0][5:0] d_fy;
  logic [1:0][5:0] x_fy;
  logic [1:0][5:0] e_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_fetch <= '0;
      d_fetch <= '0;
      x_fetch <= '0;
    end else if (advance) begin
      s_fetch <= b_fetch;
      d_fetch <= s_fetch;
      x_fetch <= d_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s_xsel <= b_xsel;
      d_xsel <= s_xsel;
      x_xsel <= d_xsel;
      e_xsel <= x_xsel;
      s_ysel <= b_ysel;
      d_ysel <= s_ysel;
      x_ysel <= d_ysel;
      e_ysel <= x_ysel;
      s_fx <= b_fx;
      d_fx <= s_fx;
      x_fx <= d_fx;
      e_fx <= x_fx;
      s_fy <= b_fy;
      d_fy <= s_fy;
      x_fy <= d_fy;
      e_fy <= x_fy;
    end
  end

  assign e_xsel_l = e_xsel[0];
  assign e_xsel_r = e_xsel[1];
  assign e_ysel_l = e_ysel[0];
  assign e_ysel_r = e_ysel[1];
  assign e_fx_l = e_fx[0];
  assign e_fx_r = e_fx[1];
  assign e_fy_l = e_fy[0];
  assign e_fy_r = e_fy[1];

  // Bank arbiter
  logic [1:0][3:0] credit;
  logic [7:0]      write_request;
  logic [7:0][7:0] write_address;
  logic [7:0]      write_grant;
  logic [7:0]      bank_read;
  logic [7:0]      bank_write;
  logic [7:0][7:0] bank_address;
  logic [7:0][1:0] bank_eyes;

  wrp_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .frame_begin   (frame_begin),
    .b_pending     (b_pending),
    .b_b2          (b_b2),
    .b_address     (b_address),
    .b_same_bank   (b_same_bank),
    .b_same_word   (b_same_word),
    .q_ready       (!miss_flag),
    .q_pending     (q_pending),
    .q_b2          (q_b2),
    .q_address     (q_address),
    .q_same_bank   (q_same_bank),
    .q_same_word   (q_same_word),
    .credit        (credit),
    .write_request (write_request),
    .write_address (write_address),
    .write_grant   (write_grant),
    .bank_read     (bank_read),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_eyes     (bank_eyes),
    .demand_issued (demand_issued),
    .early_issued  (early_issued),
    .conflict_flag (conflict_flag)
  );

  // Banks
  logic [7:0][119:0] write_data;
  logic [7:0][1:0]   data_eyes;
  logic [7:0][119:0] data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    wrp_cache_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .eyes       (bank_eyes[b]),
      .write_data (write_data[b]),
      .data_eyes  (data_eyes[b]),
      .data       (data[b])
    );
  end

  // Crossbar and quad registers
  logic [1:0][3:0][119:0] quads;
  logic                   crossbar_busy;

  wrp_read_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .frame_begin   (frame_begin),
    .data_eyes     (data_eyes),
    .data          (data),
    .issued        (demand_issued | early_issued),
    .x_fetch       (x_fetch),
    .credit        (credit),
    .crossbar_busy (crossbar_busy),
    .quads         (quads)
  );

  assign e_quads_l = quads[0];
  assign e_quads_r = quads[1];

  // Fill unit and AXI master
  logic         demand_rows_pending;
  logic         demand_row_valid;
  logic [39:5]  demand_row_address;
  logic         demand_row_take;
  logic         prefetch_row_valid;
  logic [39:5]  prefetch_row_address;
  logic         prefetch_row_take;
  logic         beat_valid;
  logic         beat_prefetch;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         fill_busy;
  logic         axi_busy;

  wrp_fill_unit #(
    .CACHE_LINES (CACHE_LINES)
  ) u_fill (
    .clk                  (clk),
    .rst_n                (rst_n),
    .source_base          (source_base),
    .source_stride        (source_stride),
    .last_y               (last_y),
    .alloc_valid          (alloc_valid),
    .alloc_prefetch       (alloc_prefetch),
    .alloc_tx             (alloc_tx),
    .alloc_ty             (alloc_ty),
    .alloc_line           (alloc_line),
    .demand_room          (demand_room),
    .prefetch_room        (prefetch_room),
    .demand_rows_pending  (demand_rows_pending),
    .demand_row_valid     (demand_row_valid),
    .demand_row_address   (demand_row_address),
    .demand_row_take      (demand_row_take),
    .prefetch_row_valid   (prefetch_row_valid),
    .prefetch_row_address (prefetch_row_address),
    .prefetch_row_take    (prefetch_row_take),
    .beat_valid           (beat_valid),
    .beat_prefetch        (beat_prefetch),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_ready           (beat_ready),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_grant          (write_grant),
    .complete_valid       (complete_valid),
    .complete_line        (complete_line),
    .fill_busy            (fill_busy)
  );

  wrp_axi_read_master u_axi (
    .clk                  (clk),
    .rst_n                (rst_n),
    .demand_rows_pending  (demand_rows_pending),
    .demand_row_valid     (demand_row_valid),
    .demand_row_address   (demand_row_address),
    .demand_row_take      (demand_row_take),
    .prefetch_row_valid   (prefetch_row_valid),
    .prefetch_row_address (prefetch_row_address),
    .prefetch_row_take    (prefetch_row_take),
    .mesh_req_valid       (mesh_req_valid),
    .mesh_req_ready       (mesh_req_ready),
    .mesh_req_addr        (mesh_req_addr),
    .mesh_req_len         (mesh_req_len),
    .mesh_beat_valid      (mesh_beat_valid),
    .mesh_beat_ready      (mesh_beat_ready),
    .mesh_beat_data       (mesh_beat_data),
    .mesh_beat_last       (mesh_beat_last),
    .beat_valid           (beat_valid),
    .beat_prefetch        (beat_prefetch),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_ready           (beat_ready),
    .axi_error            (axi_error),
    .axi_busy             (axi_busy),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast)
  );

  // Busy. The A register and the request inputs count too, so the flag has
  // no gap while a slot or request crosses into this unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_busy <= 1'b0;
    end else begin
      cache_busy <= |a_valid || probe_valid || mesh_req_valid
                 || |t_valid || |q_valid || |b_valid || |s_valid || |d_valid || |x_valid || |e_valid
                 || miss_flag || |candidate_mask || candidate_valid || probe_held || tags_busy
                 || crossbar_busy || fill_busy || axi_busy;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (advance) begin
        assert ((b_pending & ~demand_issued) == '0)
          else $error("slot leaves B with unissued demand reads");
        assert (!miss_flag)
          else $error("pipeline advances on a miss");
      end
      if (frame_begin) begin
        assert (!fill_busy && !axi_busy)
          else $error("frame begins with fills or bursts outstanding");
      end
    end
  end

endmodule
