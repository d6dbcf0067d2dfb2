// Mesh store of one eye. One 256x64 macro holds four vertex rows as a ring
// (row slot in address bits 7:6, two vertices a word), and registers hold the
// next cell's corners as read from it and the current cell's interpolation
// terms. The terms are formed from the next corners at the edge that issues
// the cell's first slot, so the W stage always sees the terms of its slot.
module wrp_mesh_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_read,
  input  logic                port_write,
  input  logic [7:0]          port_address,
  input  logic [63:0]         port_write_data,
  input  logic                capture_valid,
  input  logic [1:0]          capture_corner,
  input  logic                capture_high,
  input  logic                load_current,
  output logic [31:0]         read_vertex,
  output logic [15:0]         base_x,
  output logic [15:0]         base_y,
  output logic signed [16:0]  step_down_x,
  output logic signed [16:0]  step_down_y,
  output logic signed [16:0]  step_across_x,
  output logic signed [16:0]  step_across_y,
  output logic signed [17:0]  cross_x,
  output logic signed [17:0]  cross_y
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;


  // Vertices of the next cell: 0 (i,j), 1 (i+1,j), 2 (i,j+1), 3 (i+1,j+1)
  logic [3:0][31:0] corner;

  // Macro pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= port_read || port_write;
      sram_write <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read || port_write) begin
      sram_address <= port_address;
    end
    if (port_write) begin
      sram_write_data <= port_write_data;
    end
  end

  wrp_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Corner capture, one edge behind the pin registers
  assign read_vertex = capture_high ? sram_read_data[63:32] : sram_read_data[31:0];

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      corner[capture_corner] <= read_vertex;
    end
  end

  // Current cell terms, x in bits 15:0 and y in bits 31:16 of a vertex
  always_ff @(posedge clk) begin
    if (load_current) begin
      base_x <= corner[0][15:0];
      base_y <= corner[0][31:16];
      step_down_x <= $signed({1'b0, corner[2][15:0]}) - $signed({1'b0, corner[0][15:0]});
      step_down_y <= $signed({1'b0, corner[2][31:16]}) - $signed({1'b0, corner[0][31:16]});
      step_across_x <= $signed({1'b0, corner[1][15:0]}) - $signed({1'b0, corner[0][15:0]});
      step_across_y <= $signed({1'b0, corner[1][31:16]}) - $signed({1'b0, corner[0][31:16]});
      cross_x <= $signed({2'b0, corner[3][15:0]}) - $signed({2'b0, corner[1][15:0]}) - $signed({2'b0, corner[2][15:0]}) + $signed({2'b0, corner[0][15:0]});
      cross_y <= $signed({2'b0, corner[3][31:16]}) - $signed({2'b0, corner[1][31:16]}) - $signed({2'b0, corner[2][31:16]}) + $signed({2'b0, corner[0][31:16]});
    end
  end

endmodule
