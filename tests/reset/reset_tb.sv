// Four-state check that no control output is unknown once a reset has acted
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 20;
  localparam int GRACE_EDGES = 3;
  localparam int MAX_WRITES = 64;
  localparam int HALF_FRAME = 700;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic reset_core_n = 1'b1;
  logic reset_cfg_n = 1'b1;

  // south port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        frame_start = 1'b0;
  logic [7:0]  scan_out;

  // west port
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid = 4'h0;
  logic [127:0] m_axi_rdata = '0;
  logic         m_axi_rlast = 1'b0;

  // east port
  logic [31:0] pix_l_data;
  logic        pix_l_valid;
  logic [31:0] pix_r_data;
  logic        pix_r_valid;

  hamilton_wrp dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .reset_core_n  (reset_core_n),
    .reset_cfg_n   (reset_cfg_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (m_axi_rlast),
    .pix_l_data    (pix_l_data),
    .pix_l_valid   (pix_l_valid),
    .pix_l_ready   (1'b1),
    .pix_r_data    (pix_r_data),
    .pix_r_valid   (pix_r_valid),
    .pix_r_ready   (1'b1),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .frame_start   (frame_start),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  string  case_root = "tests/cases";
  string  case_name = "small";
  int     errors = 0;
  longint core_cycle = 0;

  logic [127:0] memory [0:65535];
  logic [39:0]  writes [0:MAX_WRITES-1];

  function automatic void fail(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // clocks
  initial begin
    #0.1;
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.501;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Reset tracking
  // A domain is armed from the third edge of its first reset on, and its
  // outputs are judged at every falling edge from then to the end of the run.
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;

  always @(posedge core_clk) begin
    core_reset_edges <= reset_core_n ? 0 : core_reset_edges + 1;
    if (!reset_core_n && core_reset_edges + 1 >= GRACE_EDGES)
      core_armed <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= reset_cfg_n ? 0 : cfg_reset_edges + 1;
    if (!reset_cfg_n && cfg_reset_edges + 1 >= GRACE_EDGES)
      cfg_armed <= 1'b1;
  end

  // Core-side outputs, and their payload while valid
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({m_axi_arvalid, m_axi_rready, pix_l_valid, pix_r_valid}))
        fail($sformatf("unknown control output: arvalid %b rready %b pix_l_valid %b pix_r_valid %b",
                       m_axi_arvalid, m_axi_rready, pix_l_valid, pix_r_valid));
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        fail($sformatf("unknown request with arvalid: id %h addr %h len %h size %h burst %h",
                       m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
      if (pix_l_valid === 1'b1 && $isunknown(pix_l_data))
        fail($sformatf("unknown left pixel %h", pix_l_data));
      if (pix_r_valid === 1'b1 && $isunknown(pix_r_data))
        fail($sformatf("unknown right pixel %h", pix_r_data));
      if ($isunknown(scan_out))
        fail($sformatf("unknown scan_out %b", scan_out));
    end
  end

  // Configuration-side outputs
  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_checks++;
      if ($isunknown(cfg_ack))
        fail("unknown cfg_ack");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("unknown cfg_rdata %h with cfg_ack", cfg_rdata));
    end
  end

  // AXI read slave
  // In order, LATENCY cycles after each request. Bursts in flight are lost
  // at a core reset, as the interface specifies.
  logic [3:0]  burst_id [$];
  logic [39:0] burst_address [$];
  logic [7:0]  burst_length [$];
  longint      burst_due [$];
  int          beat = 0;
  int          requests = 0;
  int          left_pixels = 0;
  int          right_pixels = 0;
  int          acks = 0;

  always @(posedge core_clk) begin
    if (!reset_core_n) begin
      burst_id.delete();
      burst_address.delete();
      burst_length.delete();
      burst_due.delete();
      beat = 0;
    end else begin
      if (m_axi_arvalid === 1'b1) begin
        burst_id.push_back(m_axi_arid);
        burst_address.push_back(m_axi_araddr);
        burst_length.push_back(m_axi_arlen);
        burst_due.push_back(core_cycle + LATENCY);
        requests++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (m_axi_rlast) begin
          void'(burst_id.pop_front());
          void'(burst_address.pop_front());
          void'(burst_length.pop_front());
          void'(burst_due.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
    left_pixels += pix_l_valid === 1'b1;
    right_pixels += pix_r_valid === 1'b1;
  end

  always @(negedge core_clk) begin
    logic [39:0] address;

    if (reset_core_n && burst_due.size() > 0 && burst_due[0] <= core_cycle) begin
      address = burst_address[0] + 40'(beat * 16);
      m_axi_rvalid = 1'b1;
      m_axi_rid = burst_id[0];
      m_axi_rdata = memory[address[19:4]];
      m_axi_rlast = beat == int'(burst_length[0]);
    end else begin
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] value);
    int waited;

    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for an access to %h", address));
    else
      acks++;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 32);
  endtask

  task automatic write_case();
    for (int index = 0; index < MAX_WRITES && !$isunknown(writes[index]); index++) begin
      @(negedge cfg_clk);
      register_access(1'b1, writes[index][39:32], writes[index][31:0]);
    end
  endtask

  task automatic start_frame();
    @(negedge cfg_clk);
    frame_start = 1'b1;
    @(negedge cfg_clk);
    frame_start = 1'b0;
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Resets fall once the frame is under way, measured in left pixels
  task automatic wait_pixels(input int count);
    int     target;
    longint limit;

    target = left_pixels + count;
    limit = core_cycle + 20000;
    while (left_pixels < target && core_cycle < limit)
      @(posedge core_clk);
    if (left_pixels < target)
      fail($sformatf("fewer than %0d left pixels within 20000 cycles", count));
  endtask

  initial begin
    bit unknown_before_reset;

    void'($value$plusargs("case_root=%s", case_root));
    for (int index = 0; index < 65536; index++)
      memory[index] = '0;
    for (int index = 0; index < MAX_WRITES; index++)
      writes[index] = 'x;
    $readmemh({case_root, "/", case_name, "/mem.hex"}, memory);
    $readmemh({case_root, "/", case_name, "/regs.hex"}, writes);
    if ($isunknown(writes[0]))
      fail({"cannot read the case ", case_name});

    // Unknown start
    // Before the first reset the outputs must be unknown, or the run shows
    // nothing about the resets. Both resets fall before the first clock edge,
    // so no assertion sees the unknown state.
    #0.05;
    unknown_before_reset = $isunknown({m_axi_arvalid, m_axi_rready, pix_l_valid, pix_r_valid, cfg_ack});
    $display("control outputs before the first reset: arvalid %b rready %b pix_l_valid %b pix_r_valid %b cfg_ack %b",
             m_axi_arvalid, m_axi_rready, pix_l_valid, pix_r_valid, cfg_ack);
    if (!unknown_before_reset)
      fail("every control output is known before any reset, so the simulation does not start unknown");

    // Power-on reset, both domains
    #0.05;
    reset_core_n = 1'b0;
    reset_cfg_n = 1'b0;
    core_cycles(40);
    reset_core_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    #1.25;
    reset_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    write_case();
    start_frame();
    wait_pixels(HALF_FRAME);

    // Core reset alone in mid-frame, an access in its first cycle after
    #0.3;
    reset_core_n = 1'b0;
    core_cycles(20);
    #0.3;
    reset_core_n = 1'b1;
    @(negedge cfg_clk);
    register_access(1'b0, 8'h04, 32'h0);
    start_frame();
    wait_pixels(HALF_FRAME);

    // Configuration reset alone in mid-frame, an access in its first cycle after
    @(negedge cfg_clk);
    reset_cfg_n = 1'b0;
    repeat (5) @(posedge cfg_clk);
    #1.25;
    reset_cfg_n = 1'b1;
    register_access(1'b0, 8'h00, 32'h0);
    wait_pixels(HALF_FRAME);

    // Both resets together in mid-frame, then a new frame
    write_case();
    start_frame();
    wait_pixels(HALF_FRAME);
    reset_core_n = 1'b0;
    reset_cfg_n = 1'b0;
    core_cycles(40);
    reset_core_n = 1'b1;
    reset_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    write_case();
    start_frame();
    core_cycles(2000);

    // The run must have moved traffic to mean anything
    $display("reset_tb: %0d requests, %0d/%0d pixels, %0d register accesses, %0d core and %0d cfg checks",
             requests, left_pixels, right_pixels, acks, core_checks, cfg_checks);
    if (requests == 0 || left_pixels == 0 || right_pixels == 0 || acks == 0)
      fail("no traffic in the run");
    if (errors == 0)
      $display("RESET_TB PASS");
    else
      $display("RESET_TB FAIL %0d error(s)", errors);
    $finish;
  end

  initial begin
    #2ms;
    fail("time-out");
    $display("RESET_TB FAIL %0d error(s)", errors);
    $finish;
  end
endmodule
