// Output stage O and east port of one eye. Pixels from F2 are written into a
// four-entry queue at advancing edges, and the port presents the queue head.
// Because pix_ready only feeds a flop, a transfer is known one cycle after its
// edge, so in that cycle the port already shows the next entry, selected by
// the registered ready and valid, and the queue shifts at the following edge.
module wrp_pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        pixel_valid,
  input  logic [31:0] pixel_data,
  output logic        output_flag,
  output logic        output_busy,
  // registered transfer, read by the pipeline checks
  output logic        pop,
  output logic [31:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready
);

  localparam logic [2:0] DEPTH = 3'd4;

  logic [31:0] entries [4];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  remaining;
  logic        valid_q;
  logic        ready_q;
  logic        push;

  // count holds the entries after the last push, including one that may have
  // left at the last edge (pop). output_flag is raised when count reaches the
  // depth, because one more push can still arrive before the flag stops the
  // pipeline and ready may stay low meanwhile.
  assign push = advance & pixel_valid;
  assign pop = valid_q & ready_q;
  assign remaining = count - {2'd0, pop};
  assign count_next = remaining + {2'd0, push};

  // Queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      output_flag <= 1'b0;
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      output_flag <= (count_next == DEPTH);
      valid_q <= pix_valid;
      ready_q <= pix_ready;
    end
  end

  // Queue entries, head in entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && remaining == 3'(i)) begin
        entries[i] <= pixel_data;
      end else if (pop) begin
        entries[i] <= entries[i + 1];
      end
    end
    if (push && remaining == 3'd3) begin
      entries[3] <= pixel_data;
    end
  end

  // Port
  assign pix_data = pop ? entries[1] : entries[0];
  assign pix_valid = (count > {2'd0, pop});
  assign output_busy = (count != 3'd0);

  // Queue checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= DEPTH)
        else $error("output queue overflow");
      assert (!pop || count != 3'd0)
        else $error("output queue underflow");
    end
  end

endmodule
