// Tiles of one AXI ID, from allocation until their last beat has arrived. The
// request side turns each tile into eight two-beat row bursts, and the return
// side follows the same order, since one ID returns in order. Up to eight tiles
// (64 bursts) are held. The row address is base + (8ty + r) * stride + 32tx in
// 32-byte units; the first row's address takes four cycles and each further
// row adds the stride.
module wrp_tile_queue #(
  parameter int LINE_BITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [39:5]          source_base,
  input  logic [15:5]          source_stride,
  input  logic [11:0]          last_y,
  // new tiles
  input  logic                 push,
  input  logic [8:0]           push_tx,
  input  logic [8:0]           push_ty,
  input  logic [LINE_BITS-1:0] push_line,
  output logic                 room,
  // row bursts
  output logic                 rows_pending,
  output logic                 row_valid,
  output logic [39:5]          row_address,
  input  logic                 row_take,
  // tile being returned
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic                 head_b2,
  input  logic                 head_pop,
  output logic                 queue_busy
);

  logic [8:0]           entry_tx [8];
  logic [8:0]           entry_ty [8];
  logic [LINE_BITS-1:0] entry_line [8];
  logic [3:0]           write_pointer;
  logic [3:0]           request_pointer;
  logic [3:0]           return_pointer;

  assign room = (write_pointer - return_pointer) < 4'd8;
  assign head_valid = write_pointer != return_pointer;
  assign head_line = entry_line[return_pointer[2:0]];
  assign head_b2 = ^entry_tx[return_pointer[2:0]][4:0];
  assign queue_busy = head_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_tx[write_pointer[2:0]] <= push_tx;
      entry_ty[write_pointer[2:0]] <= push_ty;
      entry_line[write_pointer[2:0]] <= push_line;
    end
  end

  // Row burst sequence
  typedef enum logic [2:0] {
    IDLE,
    SUM,
    OFFSET,
    ADDRESS,
    ROWS
  } state_t;

  state_t      state;
  logic [15:0] product_low;
  logic [14:0] product_high;
  logic [19:0] product;
  logic [22:0] offset;
  logic [8:0]  tile_x;
  logic [11:0] row_y;
  logic [2:0]  row;
  logic        more_rows;

  assign more_rows = request_pointer != write_pointer;
  assign rows_pending = more_rows || state != IDLE;
  assign row_valid = state == ROWS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_pointer <= 4'd0;
      request_pointer <= 4'd0;
      return_pointer <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_pop) begin
        return_pointer <= return_pointer + 4'd1;
      end
      case (state)
        IDLE: begin
          if (more_rows) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          state <= ROWS;
        end
        default: begin
          if (row_take && row == 3'd7) begin
            state <= IDLE;
            request_pointer <= request_pointer + 4'd1;
          end
        end
      endcase
    end
  end

  // Rows below the frame repeat its last row, so no burst leaves the frame.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        product_low <= entry_ty[request_pointer[2:0]][4:0] * source_stride;
        product_high <= entry_ty[request_pointer[2:0]][8:5] * source_stride;
        tile_x <= entry_tx[request_pointer[2:0]];
        row_y <= {entry_ty[request_pointer[2:0]], 3'd0};
      end
      SUM: begin
        product <= 20'(product_low) + {product_high, 5'd0};
      end
      OFFSET: begin
        offset <= {product, 3'd0} + {14'd0, tile_x};
      end
      ADDRESS: begin
        row_address <= source_base + {12'd0, offset};
        row <= 3'd0;
      end
      default: begin
        if (row_take) begin
          row <= row + 3'd1;
          if (row_y < last_y) begin
            row_address <= row_address + {24'd0, source_stride};
            row_y <= row_y + 12'd1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !room))
        else $error("tile queue overflow");
      assert (!(head_pop && (!head_valid || return_pointer == request_pointer)))
        else $error("tile returned before it was requested");
      assert (!(row_take && !row_valid))
        else $error("row burst taken when none is offered");
    end
  end

endmodule
