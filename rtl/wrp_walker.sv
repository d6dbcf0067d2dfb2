// Output walker for both eyes. A generator steps block column, block row, cell
// and band as one nested loop with no overhead cycles, and tests each block
// against both fovea rectangles one block before it is issued. The issue side
// expands the held block into one or four slots and loads the W register at
// every advancing edge, with a bubble while the corners of the cell it is
// about to enter are not ready, or before the first slot while cell 0 is
// still being probed.
module wrp_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        frame_begin,
  input  logic [11:0] view_width,
  input  logic [11:0] view_height,
  input  logic [11:0] fovea_left_x0,
  input  logic [11:0] fovea_left_x1,
  input  logic [11:0] fovea_left_y0,
  input  logic [11:0] fovea_left_y1,
  input  logic [11:0] fovea_right_x0,
  input  logic [11:0] fovea_right_x1,
  input  logic [11:0] fovea_right_y0,
  input  logic [11:0] fovea_right_y1,
  input  logic        corners_ready,
  input  logic        first_probes_done,
  output logic        walker_active,
  output logic        issue_cell_start,
  output logic        cell_entered,
  output logic [11:0] w_x,
  output logic [11:0] w_y,
  output logic        w_valid_l,
  output logic        w_valid_r,
  output logic        w_periph_l,
  output logic        w_periph_r,
  output logic        w_first,
  output logic        w_cell_start
);

  // One 2x2 block, positions in units of two pixels
  typedef struct packed {
    logic [10:0] x;
    logic [10:0] y;
    logic        inside_l;
    logic        inside_r;
    logic        cell_start;
    logic        first;
    logic        last;
  } block_t;

  logic [6:0] last_cell;
  logic [6:0] last_band;

  logic [3:0] gen_column;
  logic [3:0] gen_row;
  logic [6:0] gen_cell;
  logic [6:0] gen_band;
  logic       gen_valid;
  logic       column_last;
  logic       row_last;
  logic       cell_last;
  logic       band_last;
  logic [11:0] gen_x;
  logic [11:0] gen_y;
  block_t     gen_block;

  block_t     ahead;
  logic       ahead_valid;
  block_t     block;
  logic       block_valid;
  logic [1:0] slot;

  logic       four_slots;
  logic       last_slot;
  logic       slot_zero;
  logic       cell_wait;
  logic       issue;
  logic       take;
  logic       refill;

  // Generator loop
  assign column_last = gen_column == 4'd15;
  assign row_last = gen_row == 4'd15;
  assign cell_last = gen_cell == last_cell;
  assign band_last = gen_band == last_band;

  assign gen_x = {gen_cell, gen_column, 1'b0};
  assign gen_y = {gen_band, gen_row, 1'b0};

  assign gen_block.x = gen_x[11:1];
  assign gen_block.y = gen_y[11:1];
  assign gen_block.inside_l = (gen_x >= fovea_left_x0) && (gen_x < fovea_left_x1) && (gen_y >= fovea_left_y0) && (gen_y < fovea_left_y1);
  assign gen_block.inside_r = (gen_x >= fovea_right_x0) && (gen_x < fovea_right_x1) && (gen_y >= fovea_right_y0) && (gen_y < fovea_right_y1);
  assign gen_block.cell_start = (gen_column == 4'd0) && (gen_row == 4'd0);
  assign gen_block.first = gen_block.cell_start && (gen_cell == 7'd0) && (gen_band == 7'd0);
  assign gen_block.last = column_last && row_last && cell_last && band_last;

  // Slot expansion
  assign four_slots = block.inside_l || block.inside_r;
  assign slot_zero = slot == 2'd0;
  assign last_slot = !four_slots || (slot == 2'd3);
  assign cell_wait = block.cell_start && slot_zero && !(corners_ready && (first_probes_done || !block.first));
  assign issue = block_valid && !cell_wait;
  assign take = !block_valid || (issue && last_slot);
  assign refill = take || !ahead_valid;

  // The mesh store loads the entered cell's corners at this same edge
  assign issue_cell_start = issue && block.cell_start && slot_zero;

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cell <= '0;
      last_band <= '0;
      gen_column <= '0;
      gen_row <= '0;
      gen_cell <= '0;
      gen_band <= '0;
      gen_valid <= 1'b0;
      ahead <= '0;
      ahead_valid <= 1'b0;
      block <= '0;
      block_valid <= 1'b0;
      slot <= '0;
      walker_active <= 1'b0;
    end else if (frame_begin) begin
      last_cell <= view_width[11:5] - 7'd1;
      last_band <= view_height[11:5] - 7'd1;
      gen_column <= '0;
      gen_row <= '0;
      gen_cell <= '0;
      gen_band <= '0;
      gen_valid <= 1'b1;
      ahead_valid <= 1'b0;
      block_valid <= 1'b0;
      slot <= '0;
      walker_active <= 1'b1;
    end else if (advance) begin
      if (take) begin
        block <= ahead;
        block_valid <= ahead_valid;
        slot <= '0;
      end else if (issue) begin
        slot <= slot + 2'd1;
      end

      if (refill) begin
        ahead <= gen_block;
        ahead_valid <= gen_valid;
      end

      // Nested loop step
      if (refill && gen_valid) begin
        gen_column <= gen_column + 4'd1;
        if (column_last) begin
          gen_row <= gen_row + 4'd1;
          if (row_last) begin
            gen_cell <= cell_last ? 7'd0 : gen_cell + 7'd1;
            if (cell_last) begin
              gen_band <= gen_band + 7'd1;
              gen_valid <= !band_last;
            end
          end
        end
      end

      if (issue && last_slot && block.last) begin
        walker_active <= 1'b0;
      end
    end
  end

  // W register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_l <= 1'b0;
      w_valid_r <= 1'b0;
      w_periph_l <= 1'b0;
      w_periph_r <= 1'b0;
      w_first <= 1'b0;
      w_cell_start <= 1'b0;
    end else if (advance) begin
      w_valid_l <= issue && (block.inside_l || slot_zero);
      w_valid_r <= issue && (block.inside_r || slot_zero);
      w_periph_l <= issue && slot_zero && !block.inside_l;
      w_periph_r <= issue && slot_zero && !block.inside_r;
      w_first <= issue && slot_zero && block.first;
      w_cell_start <= issue_cell_start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue) begin
      w_x <= {block.x, slot[0]};
      w_y <= {block.y, slot[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_entered <= 1'b0;
    end else begin
      cell_entered <= advance && issue_cell_start;
    end
  end

  // Corners must be in place whenever a cell's first slot is issued
  always @(posedge clk) begin
    if (rst_n && advance && issue_cell_start) begin
      assert (corners_ready)
      else $error("cell entered without its corners");
    end
  end

  logic unused_low_bits;
  assign unused_low_bits = ^{view_width[4:0], view_height[4:0]};

endmodule
