// Fill unit. Demand tiles (AXI ID 0) and prefetch tiles (ID 1) each have a
// tile queue; their beats may interleave, so each ID keeps its own beat count
// and the even tile row it has received. Each beat of an odd row completes two
// quads, which go to the write registers of two banks and wait there for a
// cycle in which no demand read uses the bank. A tile turns valid once its
// last write has gone to the macro; the next tile of the same ID holds its
// first writes until then, so each ID has at most one tile finishing.
module wrp_fill_unit #(
  parameter  int CACHE_LINES = 128,
  localparam int LINE_BITS = $clog2(CACHE_LINES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [39:5]                source_base,
  input  logic [15:5]                source_stride,
  input  logic [11:0]                last_y,
  // new lines from the tags
  input  logic                       alloc_valid,
  input  logic                       alloc_prefetch,
  input  logic [8:0]                 alloc_tx,
  input  logic [8:0]                 alloc_ty,
  input  logic [LINE_BITS-1:0]       alloc_line,
  output logic                       demand_room,
  output logic                       prefetch_room,
  // row bursts to the AXI master
  output logic                       demand_rows_pending,
  output logic                       demand_row_valid,
  output logic [39:5]                demand_row_address,
  input  logic                       demand_row_take,
  output logic                       prefetch_row_valid,
  output logic [39:5]                prefetch_row_address,
  input  logic                       prefetch_row_take,
  // tile beats from the AXI master
  input  logic                       beat_valid,
  input  logic                       beat_prefetch,
  input  logic [127:0]               beat_data,
  input  logic                       beat_last,
  output logic                       beat_ready,
  // bank writes
  output logic [7:0]                 write_request,
  output logic [7:0][7:0]            write_address,
  output logic [7:0][119:0]          write_data,
  input  logic [7:0]                 write_grant,
  // filled lines
  output logic [1:0]                 complete_valid,
  output logic [1:0][LINE_BITS-1:0]  complete_line,
  output logic                       fill_busy
);

  // Tile queues, 0 demand and 1 prefetch
  logic [1:0]                 push;
  logic [1:0]                 room;
  logic [1:0]                 rows_pending;
  logic                       unused_prefetch_pending;
  logic [1:0]                 row_valid;
  logic [1:0][39:5]           row_address;
  logic [1:0]                 row_take;
  logic [1:0]                 head_valid;
  logic [1:0][LINE_BITS-1:0]  head_line;
  logic [1:0]                 head_b2;
  logic [1:0]                 head_pop;
  logic [1:0]                 queue_busy;

  assign push[0] = alloc_valid && !alloc_prefetch;
  assign push[1] = alloc_valid && alloc_prefetch;
  assign row_take = {prefetch_row_take, demand_row_take};

  for (genvar i = 0; i < 2; i++) begin : g_queue
    wrp_tile_queue #(
      .LINE_BITS (LINE_BITS)
    ) u_tile_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .source_base     (source_base),
      .source_stride   (source_stride),
      .last_y          (last_y),
      .push            (push[i]),
      .push_tx         (alloc_tx),
      .push_ty         (alloc_ty),
      .push_line       (alloc_line),
      .room            (room[i]),
      .rows_pending    (rows_pending[i]),
      .row_valid       (row_valid[i]),
      .row_address     (row_address[i]),
      .row_take        (row_take[i]),
      .head_valid      (head_valid[i]),
      .head_line       (head_line[i]),
      .head_b2         (head_b2[i]),
      .head_pop        (head_pop[i]),
      .queue_busy      (queue_busy[i])
    );
  end

  assign demand_room = room[0];
  assign prefetch_room = room[1];
  assign demand_rows_pending = rows_pending[0];
  assign unused_prefetch_pending = rows_pending[1];
  assign demand_row_valid = row_valid[0];
  assign demand_row_address = row_address[0];
  assign prefetch_row_valid = row_valid[1];
  assign prefetch_row_address = row_address[1];

  // Beat position of each ID: tile row in [3:1], beat in [0]
  logic [1:0][3:0]   beat_count;
  logic [1:0][1:0][119:0] even_row;
  logic [1:0]        finishing;
  logic [1:0][LINE_BITS-1:0] finishing_line;

  logic        id;
  logic [3:0]  position;
  logic [2:0]  row;
  logic        half;
  logic        odd_row;
  logic [2:0]  first_bank;
  logic [2:0]  second_bank;
  logic [7:0]  quad_address;
  logic        blocked;
  logic        accept;

  assign id = beat_prefetch;
  assign position = beat_count[id];
  assign row = position[3:1];
  assign half = position[0];
  assign odd_row = row[0];

  // Quads 2 * half and 2 * half + 1 of the row pair: bank {b2, qy[0], qx[0]}
  // with b2 = XOR of tx[4:0] and qx[1] = half.
  assign first_bank = {head_b2[id] ^ half, row[1], 1'b0};
  assign second_bank = {head_b2[id] ^ half, row[1], 1'b1};
  assign quad_address = 8'({head_line[id], row[2]});

  assign blocked = odd_row
                && (write_request[first_bank] || write_request[second_bank]
                    || (position == 4'd2 && finishing[id]));
  assign beat_ready = !blocked;
  assign accept = beat_valid && !blocked;

  // Pixel k of a beat sits in bits 32k+29:32k
  logic [3:0][29:0] beat_pixel;
  logic [3:0][29:0] upper_pixel;
  logic [119:0]     first_quad;
  logic [119:0]     second_quad;

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    assign beat_pixel[k] = beat_data[32 * k +: 30];
    assign upper_pixel[k] = even_row[id][half][30 * k +: 30];
  end

  logic [7:0] unused_pixel_bits;

  assign unused_pixel_bits = {beat_data[127:126], beat_data[95:94], beat_data[63:62], beat_data[31:30]};
  assign first_quad = {beat_pixel[1], beat_pixel[0], upper_pixel[1], upper_pixel[0]};
  assign second_quad = {beat_pixel[3], beat_pixel[2], upper_pixel[3], upper_pixel[2]};

  always_ff @(posedge clk) begin
    if (accept && !odd_row) begin
      even_row[id][half] <= {beat_pixel[3], beat_pixel[2], beat_pixel[1], beat_pixel[0]};
    end
  end

  // Bank write registers
  logic [7:0] write_id;

  for (genvar b = 0; b < 8; b++) begin : g_write
    logic load;

    assign load = accept && odd_row && (first_bank == 3'(b) || second_bank == 3'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_request[b] <= 1'b0;
      end else if (load) begin
        write_request[b] <= 1'b1;
      end else if (write_grant[b]) begin
        write_request[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        write_address[b] <= quad_address;
        write_data[b] <= (b % 2 == 1) ? second_quad : first_quad;
        write_id[b] <= id;
      end
    end
  end

  // Beat counts and finishing tiles
  for (genvar i = 0; i < 2; i++) begin : g_id
    logic [7:0] writes_left;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign writes_left[b] = write_request[b] && write_id[b] == 1'(i);
    end

    assign head_pop[i] = accept && id == 1'(i) && position == 4'd15;
    assign complete_valid[i] = finishing[i] && !(|writes_left);
    assign complete_line[i] = finishing_line[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[i] <= 4'd0;
        finishing[i] <= 1'b0;
      end else begin
        if (accept && id == 1'(i)) begin
          beat_count[i] <= beat_count[i] + 4'd1;
        end
        if (head_pop[i]) begin
          finishing[i] <= 1'b1;
        end else if (complete_valid[i]) begin
          finishing[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_pop[i]) begin
        finishing_line[i] <= head_line[i];
      end
    end
  end

  assign fill_busy = |queue_busy || |finishing || |write_request;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (beat_valid) begin
        assert (head_valid[id])
          else $error("tile beat with no tile outstanding on its ID");
        assert (beat_last == half)
          else $error("tile burst of other than two beats");
      end
      for (int i = 0; i < 2; i++) begin
        for (int b = 0; b < 8; b++) begin
          if (complete_valid[i] && write_request[b]) begin
            assert (write_address[b][LINE_BITS:1] != complete_line[i])
              else $error("line %0d turns valid before its write to bank %0d", complete_line[i], b);
          end
        end
      end
    end
  end

endmodule
