// Scan shift through every chain of the layout netlist
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 128;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  // Functional inputs rest at 0 and the resets stay released, since the
  // shift path ignores both.
  hamilton_wrp dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .reset_core_n  (1'b1),
    .reset_cfg_n   (1'b1),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rid     (4'h0),
    .m_axi_rdata   (128'h0),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b0),
    .pix_l_data    (),
    .pix_l_valid   (),
    .pix_l_ready   (1'b0),
    .pix_r_data    (),
    .pix_r_valid   (),
    .pix_r_ready   (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'h00),
    .cfg_wdata     (32'h0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .frame_start   (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and output polarity, from the chain order
  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   longest = 0;
  int   errors = 0;
  int   checked [CHAINS];
  logic pattern [CHAINS][$];

  function automatic bit next_bit(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    logic [31:0] state;
    logic        expected;
    int          shift;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN_TB FAIL: no +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN_TB FAIL: no +inverted%0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
    end

    // Random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int index = 0; index < longest + EXTRA_BITS; index++)
        pattern[chain].push_back(next_bit(state));
    end

    // Shift at 100 MHz on both clocks together
    // Bit n enters before rising edge n + 1 and leaves a chain of length L
    // after edge n + L, where it is read at the falling edge.
    for (shift = 0; shift < longest + EXTRA_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      #5;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= length[chain] && shift + 1 < length[chain] + EXTRA_BITS) begin
          expected = pattern[chain][shift + 1 - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("ERROR chain %0d: bit %0d leaves as %b after %0d edges, expected %b",
                       chain, shift + 1 - length[chain], scan_out[chain], shift + 1, expected);
            errors++;
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked%s", chain, length[chain], checked[chain],
               inverted[chain] ? ", inverted" : "");
    if (errors == 0)
      $display("SCAN_TB PASS");
    else
      $display("SCAN_TB FAIL %0d error(s)", errors);
    $finish;
  end
endmodule
