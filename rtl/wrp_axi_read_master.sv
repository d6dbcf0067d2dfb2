// AXI4 read master of the source cache. The AR register takes demand tile rows
// (ID 0) first, then mesh rows (ID 2), then prefetch tile rows (ID 1); while a
// demand tile still has rows to request, nothing else is issued. The R
// channel is registered at the port and then queued; rready is a flop that
// stays high only while the queue has room for every beat that can still
// arrive. The data of a beat whose response is not OKAY is queued as zeros,
// and a burst with any such beat raises axi_error for one cycle at its last
// beat. Mesh beats leave in order through a register towards the mesh stores,
// tile beats go to the fill unit.
module wrp_axi_read_master (
  input  logic         clk,
  input  logic         rst_n,
  // tile row bursts
  input  logic         demand_rows_pending,
  input  logic         demand_row_valid,
  input  logic [39:5]  demand_row_address,
  output logic         demand_row_take,
  input  logic         prefetch_row_valid,
  input  logic [39:5]  prefetch_row_address,
  output logic         prefetch_row_take,
  // mesh rows
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [39:0]  mesh_req_addr,
  input  logic [7:0]   mesh_req_len,
  output logic         mesh_beat_valid,
  input  logic         mesh_beat_ready,
  output logic [127:0] mesh_beat_data,
  output logic         mesh_beat_last,
  // tile beats
  output logic         beat_valid,
  output logic         beat_prefetch,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready,
  output logic         axi_error,
  output logic         axi_busy,
  // AXI4 read channels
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

  localparam logic [3:0] ID_DEMAND = 4'd0;
  localparam logic [3:0] ID_PREFETCH = 4'd1;
  localparam logic [3:0] ID_MESH = 4'd2;

  // Mesh request register
  logic        mesh_held;
  logic [39:0] mesh_address;
  logic [7:0]  mesh_length;
  logic        mesh_accept;

  assign mesh_accept = mesh_req_valid && mesh_req_ready;

  // AR register
  logic address_free;
  logic mesh_take;

  assign address_free = !m_axi_arvalid || m_axi_arready;
  assign demand_row_take = address_free && demand_row_valid;
  assign mesh_take = address_free && !demand_rows_pending && mesh_held;
  assign prefetch_row_take = address_free && !demand_rows_pending && !mesh_held && prefetch_row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_held <= 1'b0;
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_held <= (mesh_held && !mesh_take) || mesh_accept;
      mesh_req_ready <= !((mesh_held && !mesh_take) || mesh_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_accept) begin
      mesh_address <= mesh_req_addr;
      mesh_length <= mesh_req_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (address_free) begin
      m_axi_arvalid <= demand_row_take || mesh_take || prefetch_row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_row_take) begin
      m_axi_arid <= ID_DEMAND;
      m_axi_araddr <= {demand_row_address, 5'd0};
      m_axi_arlen <= 8'd1;
    end else if (mesh_take) begin
      m_axi_arid <= ID_MESH;
      m_axi_araddr <= mesh_address;
      m_axi_arlen <= mesh_length;
    end else if (prefetch_row_take) begin
      m_axi_arid <= ID_PREFETCH;
      m_axi_araddr <= {prefetch_row_address, 5'd0};
      m_axi_arlen <= 8'd1;
    end
  end

  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // R port register
  logic         port_valid;
  logic [3:0]   port_id;
  logic [127:0] port_data;
  logic [1:0]   port_resp;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= m_axi_rid;
    port_data <= m_axi_rdata;
    port_resp <= m_axi_rresp;
    port_last <= m_axi_rlast;
  end

  // Bursts with an error beat
  // Beats of the three IDs may interleave, so each ID keeps a flag from its
  // first error beat to its last beat. A burst counts once, at its last beat.
  logic       beat_error;
  logic [2:0] burst_beat;
  logic [2:0] burst_error;
  logic [2:0] burst_failed;

  assign beat_error = port_resp != 2'b00;
  assign burst_beat[0] = port_valid && port_id == ID_DEMAND;
  assign burst_beat[1] = port_valid && port_id == ID_PREFETCH;
  assign burst_beat[2] = port_valid && port_id == ID_MESH;
  assign burst_failed = burst_beat & (burst_error | {3{beat_error}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_error <= 3'b000;
      axi_error <= 1'b0;
    end else begin
      for (int id = 0; id < 3; id++) begin
        if (burst_beat[id]) begin
          burst_error[id] <= burst_failed[id] && !port_last;
        end
      end
      axi_error <= port_last && burst_failed != 3'b000;
    end
  end

  // R queue
  logic         queue_mesh [4];
  logic         queue_prefetch [4];
  logic         queue_last [4];
  logic [127:0] queue_data [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queued;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         head_mesh;
  logic         mesh_load;
  logic [2:0]   queued_next;

  // AXI4 leaves the data of an error beat undefined, so it is taken as zeros
  logic [127:0] port_data_checked;

  assign port_data_checked = port_resp == 2'b00 ? port_data : 128'd0;
  assign push = port_valid && (port_id == ID_DEMAND || port_id == ID_PREFETCH || port_id == ID_MESH);
  assign head_valid = queued != 3'd0;
  assign head_mesh = queue_mesh[read_pointer];
  assign mesh_load = head_valid && head_mesh && (!mesh_beat_valid || mesh_beat_ready);
  assign beat_valid = head_valid && !head_mesh;
  assign beat_prefetch = queue_prefetch[read_pointer];
  assign beat_data = queue_data[read_pointer];
  assign beat_last = queue_last[read_pointer];
  assign pop = mesh_load || (beat_valid && beat_ready);
  assign queued_next = queued + 3'(push) - 3'(pop);

  // Room is kept for the beat in the port register and one more taken at
  // the next edge, because rready acts one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queued <= 3'd0;
      m_axi_rready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queued <= queued_next;
      m_axi_rready <= (queued_next + 3'(m_axi_rready)) <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_mesh[write_pointer] <= port_id == ID_MESH;
      queue_prefetch[write_pointer] <= port_id == ID_PREFETCH;
      queue_last[write_pointer] <= port_last;
      queue_data[write_pointer] <= port_data_checked;
    end
  end

  // Mesh beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_beat_valid <= 1'b0;
    end else if (!mesh_beat_valid || mesh_beat_ready) begin
      mesh_beat_valid <= mesh_load;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_load) begin
      mesh_beat_data <= queue_data[read_pointer];
      mesh_beat_last <= queue_last[read_pointer];
    end
  end

  // Mesh bursts in flight
  logic [3:0] mesh_outstanding;
  logic       mesh_issued;
  logic       mesh_returned;

  assign mesh_issued = m_axi_arvalid && m_axi_arready && m_axi_arid == ID_MESH;
  assign mesh_returned = port_valid && port_id == ID_MESH && port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_outstanding <= 4'd0;
    end else begin
      mesh_outstanding <= mesh_outstanding + 4'(mesh_issued) - 4'(mesh_returned);
    end
  end

  assign axi_busy = m_axi_arvalid || mesh_held || mesh_outstanding != 4'd0 || port_valid
                 || head_valid || mesh_beat_valid;

  // Checks
  logic [12:0] burst_end;

  assign burst_end = {1'b0, m_axi_araddr[11:0]} + {1'b0, m_axi_arlen, 4'd0} + 13'd16;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (m_axi_arvalid) begin
        assert (burst_end <= 13'd4096)
          else $error("AXI burst at %h crosses a 4 KB boundary", m_axi_araddr);
      end
      if (prefetch_row_take) begin
        assert (!demand_rows_pending)
          else $error("prefetch row issued while a demand tile waits");
      end
      if (port_valid) begin
        assert (push)
          else $error("R beat with unknown ID %0d", port_id);
      end
      assert (!(push && !pop && queued == 3'd4))
        else $error("R queue overflow");
      assert (!(mesh_issued && mesh_outstanding == 4'hf))
        else $error("too many mesh bursts in flight");
      assert (!(mesh_returned && mesh_outstanding == 4'd0 && !mesh_issued))
        else $error("mesh beat with no mesh burst in flight");
    end
  end

endmodule
