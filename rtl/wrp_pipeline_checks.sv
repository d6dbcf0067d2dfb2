// Checks of pipeline timing that the ports cannot show. Each slot that W
// takes is followed, per valid eye, until its pixel is transferred, and the
// edges at which nothing held it back are held against the bound of 20. A
// conflict stall must last one cycle, and no prefetch or mesh burst may go
// onto AR while a demand row waits.
module wrp_pipeline_checks #(
  parameter int LIMIT = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_begin,
  // stall flags and advance
  input  logic        advance,
  input  logic        miss_flag,
  input  logic        conflict_flag,
  input  logic        output_flag_l,
  input  logic        output_flag_r,
  // W register
  input  logic        w_valid_l,
  input  logic        w_valid_r,
  input  logic [11:0] w_x,
  input  logic [11:0] w_y,
  // F2 register, output queues and east port
  input  logic        pixel_valid_l,
  input  logic        pixel_valid_r,
  input  logic        pop_l,
  input  logic        pop_r,
  input  logic        pix_l_valid,
  input  logic        pix_r_valid,
  // tile allocation and AR
  input  logic        alloc_valid,
  input  logic        alloc_prefetch,
  input  logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [3:0]  m_axi_arid,
  input  logic [39:0] m_axi_araddr
);

  localparam int DEPTH = 32;
  localparam logic [3:0] ID_DEMAND = 4'd0;
  localparam logic [3:0] ID_PREFETCH = 4'd1;
  localparam logic [3:0] ID_MESH = 4'd2;

  // Time stamps, with frames numbered from 1 over the whole run
  logic        advance_q;
  logic [15:0] advance_count;
  logic [31:0] cycle_count;
  logic [15:0] frame_count = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      advance_count <= '0;
      cycle_count <= '0;
    end else begin
      advance_q <= advance;
      advance_count <= advance_count + 16'(advance);
      cycle_count <= cycle_count + 32'd1;
      frame_count <= frame_count + 16'(frame_begin);
    end
  end

  // Issue to output, per eye
  // A slot's figure counts the advancing edges from the one that loads it
  // into W to the one that writes its pixel into the output queue, plus the
  // transfer edge. Waiting in the queue is left out, since the port must show
  // valid whenever the queue holds a pixel (checked below), so the pixel can
  // only be waiting on ready. Transfers are taken from the queue's pop, one
  // cycle late, because a second reader of pix_ready changes how synthesis
  // builds the queue's ready register.
  logic [1:0]       issue;
  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0]       pix_valid;
  logic [1:0]       in_flight;
  logic [1:0][8:0]  figure;
  logic [1:0][31:0] wait_cycles;
  logic [8:0]       smallest = '1;
  logic [8:0]       largest = '0;
  logic [31:0]      largest_wait = '0;
  logic [31:0]      pixels = '0;

  assign issue = {advance_q && w_valid_r, advance_q && w_valid_l};
  assign push = {advance && pixel_valid_r, advance && pixel_valid_l};
  assign pop = {pop_r, pop_l};
  assign pix_valid = {pix_r_valid, pix_l_valid};

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic [11:0] slot_x [DEPTH];
    logic [11:0] slot_y [DEPTH];
    logic [15:0] slot_frame [DEPTH];
    logic [15:0] slot_advance [DEPTH];
    logic [31:0] slot_cycle [DEPTH];
    logic [7:0]  slot_stages [DEPTH];
    logic [5:0]  issue_pointer;
    logic [5:0]  push_pointer;
    logic [5:0]  leave_pointer;
    logic [5:0]  queued;
    logic [4:0]  leave_index;

    assign queued = push_pointer - leave_pointer - 6'(pop[e]);
    assign in_flight[e] = issue_pointer != leave_pointer;
    assign leave_index = leave_pointer[4:0];
    assign figure[e] = 9'(slot_stages[leave_index]) + 9'd1;
    assign wait_cycles[e] = cycle_count - slot_cycle[leave_index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_pointer <= '0;
        push_pointer <= '0;
        leave_pointer <= '0;
      end else begin
        if (issue[e]) begin
          issue_pointer <= issue_pointer + 6'd1;
        end
        if (push[e]) begin
          push_pointer <= push_pointer + 6'd1;
        end
        if (pop[e]) begin
          leave_pointer <= leave_pointer + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue[e]) begin
        slot_x[issue_pointer[4:0]] <= w_x;
        slot_y[issue_pointer[4:0]] <= w_y;
        slot_frame[issue_pointer[4:0]] <= frame_count;
        slot_advance[issue_pointer[4:0]] <= advance_count;
        slot_cycle[issue_pointer[4:0]] <= cycle_count;
      end
      if (push[e]) begin
        slot_stages[push_pointer[4:0]] <= 8'(advance_count - slot_advance[push_pointer[4:0]] + 16'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!issue[e] || issue_pointer - leave_pointer != 6'(DEPTH))
          else $error("%s eye: more than %0d slots in flight", e ? "right" : "left", DEPTH);
        assert (!push[e] || push_pointer != issue_pointer)
          else $error("%s eye: pixel written into the output queue with no slot issued", e ? "right" : "left");
        assert (!pop[e] || push_pointer != leave_pointer)
          else $error("%s eye: pixel transferred with none in the output queue", e ? "right" : "left");
        assert (pix_valid[e] == (queued != 6'd0))
          else $error("%s eye: valid is %0d with %0d pixels in the output queue", e ? "right" : "left",
                      pix_valid[e], queued);
        assert (!pop[e] || figure[e] <= 9'(LIMIT))
          else $error("%s pixel (%0d, %0d) of frame %0d left %0d cycles after issue without a stall, limit %0d (%0d cycles in all)",
                      e ? "right" : "left", slot_x[leave_index], slot_y[leave_index], slot_frame[leave_index],
                      figure[e], LIMIT, wait_cycles[e]);
        assert (!frame_begin || !in_flight[e])
          else $error("%s eye: frame begins with slots in flight", e ? "right" : "left");
      end
    end
  end

  // Figures over the run
  // These start from their initial values and a core reset keeps them, so
  // the summary covers the whole run. The slots in flight are dropped.
  logic [8:0]  low;
  logic [8:0]  high;
  logic [31:0] high_wait;

  always_comb begin
    low = smallest;
    high = largest;
    high_wait = largest_wait;
    for (int e = 0; e < 2; e++) begin
      if (pop[e]) begin
        if (figure[e] < low) begin
          low = figure[e];
        end
        if (figure[e] > high) begin
          high = figure[e];
        end
        if (wait_cycles[e] > high_wait) begin
          high_wait = wait_cycles[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      smallest <= low;
      largest <= high;
      largest_wait <= high_wait;
      pixels <= pixels + 32'(pop[0]) + 32'(pop[1]);
    end
  end

  // Conflict stalls
  // The flag stalls the cycle in which it is high, and the slot must leave B
  // at the next edge unless a miss or an output queue stalls it.
  logic        conflict_q;
  logic [31:0] conflicts = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
    end else begin
      conflict_q <= conflict_flag;
      conflicts <= conflicts + 32'(conflict_flag && !conflict_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!conflict_flag || !advance)
        else $error("conflict flag without a stall");
      assert (!conflict_q || advance || miss_flag || output_flag_l || output_flag_r)
        else $error("conflict stall longer than one cycle (frame %0d)", frame_count);
    end
  end

  // Demand rows ahead on AR
  // Rows of demand tiles are counted from allocation until their burst is on
  // AR, independently of the tile queue. A burst on AR was chosen in the
  // cycle before it appeared, so it is judged against that cycle's count. A
  // burst already waiting for arready must stay, so a demand row that comes
  // after it is no fault.
  logic       ar_valid_q;
  logic       ar_ready_q;
  logic       ar_new;
  logic       demand_loaded;
  logic [7:0] demand_rows;
  logic [7:0] demand_waiting;
  logic [7:0] demand_waiting_q;
  logic [31:0] checked_bursts = '0;

  assign ar_new = m_axi_arvalid && (!ar_valid_q || ar_ready_q);
  assign demand_loaded = ar_new && m_axi_arid == ID_DEMAND;
  assign demand_waiting = demand_rows - 8'(demand_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_ready_q <= 1'b0;
      demand_rows <= '0;
      demand_waiting_q <= '0;
    end else begin
      ar_valid_q <= m_axi_arvalid;
      ar_ready_q <= m_axi_arready;
      demand_rows <= demand_waiting + ((alloc_valid && !alloc_prefetch) ? 8'd8 : 8'd0);
      demand_waiting_q <= demand_waiting;
      if (ar_new && m_axi_arid != ID_DEMAND) begin
        checked_bursts <= checked_bursts + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!demand_loaded || demand_rows != 8'd0)
        else $error("demand burst at %h on AR with no demand row allocated", m_axi_araddr);
      assert (!(ar_new && (m_axi_arid == ID_PREFETCH || m_axi_arid == ID_MESH)) || demand_waiting_q == 8'd0)
        else $error("%s burst at %h put on AR while %0d demand rows waited",
                    m_axi_arid == ID_MESH ? "mesh" : "prefetch", m_axi_araddr, demand_waiting_q);
    end
  end

  // Summary at the end of the run
  final begin
    assert (largest <= 9'(LIMIT))
      $display("pipeline checks: %0d pixels, issue to output %0d to %0d cycles without stalls (limit %0d), up to %0d in all; %0d conflict stalls and %0d prefetch and mesh bursts checked",
               pixels, (pixels == 0) ? 9'd0 : smallest, largest, LIMIT, largest_wait, conflicts, checked_bursts);
    else $error("pipeline checks: issue to output up to %0d cycles without stalls, limit %0d", largest, LIMIT);
  end

endmodule
