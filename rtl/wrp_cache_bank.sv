// One cache bank: command flops at the macro pins, the macro, and the bank data
// register with its eye tag. It runs free of the pipeline stall, so a read
// issued at an edge is in the data register two edges later. The write data
// comes straight from the fill unit's write register of this bank, which holds
// it until the macro has taken it.
module wrp_cache_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [1:0]   eyes,
  input  logic [119:0] write_data,
  output logic [1:0]   data_eyes,
  output logic [119:0] data
);

  // Macro pins
  logic       pin_enable;
  logic       pin_write;
  logic [7:0] pin_address;
  logic [1:0] pin_eyes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_eyes <= 2'd0;
    end else begin
      pin_enable <= read || write;
      pin_write <= write;
      pin_eyes <= read ? eyes : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      pin_address <= address;
    end
  end

  logic [127:0] read_data;

  wrp_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({8'd0, write_data}),
    .read_data  (read_data)
  );

  // Bank data register
  logic [1:0] macro_eyes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_eyes <= 2'd0;
      data_eyes <= 2'd0;
    end else begin
      macro_eyes <= pin_eyes;
      data_eyes <= macro_eyes;
    end
  end

  always_ff @(posedge clk) begin
    if (|macro_eyes) begin
      data <= read_data[119:0];
    end
  end

  logic [7:0] unused_read_bits;
  assign unused_read_bits = read_data[127:120];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write))
        else $error("read and write on one bank in one cycle");
    end
  end

endmodule
