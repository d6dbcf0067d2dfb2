// Mesh row fetch and the shared port control of both mesh stores. Rows are
// requested for the left eye and then the right eye, row after row, as long
// as the row's ring slot is no longer read. Returned beats are written into
// the stores two words at a time. The corner reader reads the four corners of
// the next cell from both stores at once, as soon as its two rows are in, and
// the walker may enter that cell once they are held.
module wrp_mesh_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_begin,
  input  logic [11:0]  view_width,
  input  logic [11:0]  view_height,
  input  logic [39:9]  mesh_left_base,
  input  logic [39:9]  mesh_right_base,
  input  logic [15:9]  mesh_stride,
  input  logic         cell_entered,
  output logic         fetch_busy,
  output logic         mesh_req_valid,
  input  logic         mesh_req_ready,
  output logic [39:0]  mesh_req_addr,
  output logic [7:0]   mesh_req_len,
  input  logic         mesh_beat_valid,
  output logic         mesh_beat_ready,
  input  logic [127:0] mesh_beat_data,
  input  logic         mesh_beat_last,
  output logic         port_read,
  output logic         port_write_l,
  output logic         port_write_r,
  output logic [7:0]   port_address,
  output logic [63:0]  port_write_data,
  output logic         capture_valid,
  output logic [1:0]   capture_corner,
  output logic         capture_high,
  output logic         corners_ready,
  output logic [6:0]   target_cell,
  output logic [6:0]   target_band
);

  logic [7:0]  row_last;
  logic [6:0]  cell_last;
  logic [6:0]  band_last;
  logic [4:0]  beat_last;
  logic        fetch_active;

  logic [7:0]  request_row;
  logic        request_eye;
  logic [39:9] request_address_l;
  logic [39:9] request_address_r;
  logic [7:0]  ring_limit;
  logic        request_next;
  logic [39:9] mesh_request_address;

  logic [4:0]  receive_beat;
  logic        receive_eye;
  logic        beat_accept;
  logic [127:0] buffer_data;
  logic        buffer_valid;
  logic        buffer_half;
  logic        buffer_eye;
  logic [4:0]  buffer_beat;
  logic        buffer_last_beat;
  logic        write_grant;
  logic        buffer_drain;
  logic        row_complete;
  logic        fetch_done;
  logic        buffer_valid_next;
  logic        buffer_half_next;
  logic        reading_next;
  logic [7:0]  rows_done;

  logic        target_valid;
  logic        reading;
  logic [1:0]  read_step;
  logic        issue_valid;
  logic [1:0]  issue_corner;
  logic        issue_high;
  logic        read_high;
  logic        rows_present;
  logic        read_start;
  logic [1:0]  read_slot;
  logic [5:0]  read_word;

  // Frame bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_last <= '0;
      cell_last <= '0;
      band_last <= '0;
      beat_last <= '0;
    end else if (frame_begin) begin
      row_last <= {1'b0, view_height[11:5]};
      cell_last <= view_width[11:5] - 7'd1;
      band_last <= view_height[11:5] - 7'd1;
      beat_last <= view_width[11:7];
    end
  end

  // A row has W/32+1 vertices, four a beat, and ceil((W/32+1)/4) - 1 is W/128
  assign mesh_req_len = {3'd0, beat_last};

  // Row requests
  assign ring_limit = {1'b0, target_band} + 8'd4;
  assign request_next = fetch_active && (request_row <= row_last) && (request_row < ring_limit);
  assign mesh_req_addr = {mesh_request_address, 9'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_row <= '0;
      request_eye <= 1'b0;
      mesh_req_valid <= 1'b0;
    end else if (frame_begin) begin
      request_row <= '0;
      request_eye <= 1'b0;
      mesh_req_valid <= 1'b0;
    end else if (!mesh_req_valid || mesh_req_ready) begin
      mesh_req_valid <= request_next;
      if (request_next) begin
        request_eye <= !request_eye;
        if (request_eye) begin
          request_row <= request_row + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      request_address_l <= mesh_left_base;
      request_address_r <= mesh_right_base;
    end else if ((!mesh_req_valid || mesh_req_ready) && request_next) begin
      mesh_request_address <= request_eye ? request_address_r : request_address_l;
      if (request_eye) begin
        request_address_r <= request_address_r + {24'd0, mesh_stride};
      end else begin
        request_address_l <= request_address_l + {24'd0, mesh_stride};
      end
    end
  end

  // Beat buffer
  // One beat is held and written as two words. Ready is also raised for the
  // cycle that writes the second word, which is known a cycle ahead because
  // corner reads start from registers, so a beat is taken every second cycle.
  assign beat_accept = mesh_beat_valid && mesh_beat_ready;
  assign write_grant = buffer_valid && !reading;
  assign buffer_drain = write_grant && buffer_half;
  assign row_complete = buffer_drain && buffer_eye && buffer_last_beat;
  assign fetch_done = row_complete && (rows_done == row_last);
  assign buffer_valid_next = beat_accept || (buffer_valid && !buffer_drain);
  assign buffer_half_next = !beat_accept && (buffer_half || write_grant);
  assign reading_next = read_start || (reading && (read_step != 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_beat <= '0;
      receive_eye <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_half <= 1'b0;
      buffer_eye <= 1'b0;
      buffer_beat <= '0;
      buffer_last_beat <= 1'b0;
      mesh_beat_ready <= 1'b0;
      rows_done <= '0;
      fetch_active <= 1'b0;
    end else if (frame_begin) begin
      receive_beat <= '0;
      receive_eye <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_half <= 1'b0;
      mesh_beat_ready <= 1'b0;
      rows_done <= '0;
      fetch_active <= 1'b1;
    end else begin
      if (beat_accept) begin
        buffer_half <= 1'b0;
        buffer_eye <= receive_eye;
        buffer_beat <= receive_beat;
        buffer_last_beat <= receive_beat == beat_last;
        if (receive_beat == beat_last) begin
          receive_beat <= '0;
          receive_eye <= !receive_eye;
        end else begin
          receive_beat <= receive_beat + 5'd1;
        end
      end else begin
        buffer_half <= buffer_half_next;
      end
      buffer_valid <= buffer_valid_next;
      mesh_beat_ready <= fetch_active && !fetch_done && (!buffer_valid_next || (buffer_half_next && !reading_next));

      if (row_complete) begin
        rows_done <= rows_done + 8'd1;
      end
      if (fetch_done) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      buffer_data <= mesh_beat_data;
    end
  end

  assign fetch_busy = fetch_active || mesh_req_valid;

  // Corner reader
  // A cell's corners are vertex i and i+1 of rows j and j+1. Both rows sit in
  // the ring once rows_done passes j+1, and every later row goes to a slot
  // whose row lies below the target band.
  assign rows_present = rows_done >= ({1'b0, target_band} + 8'd2);
  assign read_start = target_valid && !reading && !issue_valid && !capture_valid && !corners_ready && rows_present;
  assign read_slot = target_band[1:0] + {1'b0, read_step[1]};
  assign read_word = read_step[0] ? (target_cell[6:1] + {5'd0, target_cell[0]}) : target_cell[6:1];
  assign read_high = read_step[0] ^ target_cell[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_cell <= '0;
      target_band <= '0;
      target_valid <= 1'b0;
      reading <= 1'b0;
      read_step <= '0;
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
      corners_ready <= 1'b0;
    end else if (frame_begin) begin
      target_cell <= '0;
      target_band <= '0;
      target_valid <= 1'b1;
      reading <= 1'b0;
      read_step <= '0;
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
      corners_ready <= 1'b0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
      end else if (reading && (read_step == 2'd3)) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_step <= read_step + 2'd1;
      end

      // A read is chosen, leaves the pin registers, and its word is captured
      // from the macro output, on three successive edges
      issue_valid <= reading;
      capture_valid <= issue_valid;

      if (capture_valid && (capture_corner == 2'd3)) begin
        corners_ready <= 1'b1;
      end else if (cell_entered) begin
        corners_ready <= 1'b0;
      end

      if (cell_entered) begin
        if (target_cell == cell_last) begin
          target_cell <= '0;
          target_band <= target_band + 7'd1;
          target_valid <= target_band != band_last;
        end else begin
          target_cell <= target_cell + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      issue_corner <= read_step;
      issue_high <= read_high;
    end
    if (issue_valid) begin
      capture_corner <= issue_corner;
      capture_high <= issue_high;
    end
  end

  // Store port, corner reads first
  assign port_read = reading;
  assign port_write_l = write_grant && !buffer_eye;
  assign port_write_r = write_grant && buffer_eye;
  assign port_address = reading ? {read_slot, read_word} : {rows_done[1:0], buffer_beat, buffer_half};
  assign port_write_data = buffer_half ? buffer_data[127:64] : buffer_data[63:0];

  // Ring and burst checks
  always @(posedge clk) begin
    if (rst_n && !frame_begin) begin
      if (write_grant && target_valid) begin
        assert (rows_done < ring_limit)
        else $error("mesh row written into a ring slot still in use");
      end
      if (reading) begin
        assert (rows_present)
        else $error("corner read from a mesh row not yet written");
      end
      if (beat_accept) begin
        assert (mesh_beat_last == (receive_beat == beat_last))
        else $error("mesh burst length differs from the request");
      end
      if (cell_entered) begin
        assert (target_valid && corners_ready)
        else $error("cell entered with no corner target");
      end
    end
  end

  logic unused_bits;
  assign unused_bits = ^{view_width[6:0], view_height[4:0]};

endmodule
