// Four-entry delivery queue of 120-bit quad words for one eye and parity
module wrp_delivery_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         push,
  input  logic [119:0] push_data,
  input  logic         pop,
  output logic         empty,
  output logic [2:0]   count,
  output logic [119:0] head
);

  logic [119:0] entry [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;

  assign empty = count == 3'd0;
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else if (clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Every frame clears the queue before its first push, so the pointers'
  // reset values are never used
  logic cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(push && !pop && count == 3'd4))
        else $error("delivery queue overflow");
      assert (!(pop && empty))
        else $error("delivery queue underflow");
      assert (!(push && !cleared))
        else $error("delivery queue push before its first clear");
    end
  end

endmodule
