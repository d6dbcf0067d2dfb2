// Activity of the workload frame and of an idle, enabled block, for power
module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 100;
  localparam int MAX_PIXELS = 262144;
  localparam int MAX_WRITES = 64;

  // clocks and resets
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
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  // west port
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid = 4'h0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;

  // east port
  logic [31:0] pix_l_data;
  logic        pix_l_valid;
  logic        pix_l_ready = 1'b1;
  logic [31:0] pix_r_data;
  logic        pix_r_valid;
  logic        pix_r_ready = 1'b1;

  hamilton_wrp dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .reset_core_n  (reset_core_n),
    .reset_cfg_n   (reset_cfg_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .pix_l_data    (pix_l_data),
    .pix_l_valid   (pix_l_valid),
    .pix_l_ready   (pix_l_ready),
    .pix_r_data    (pix_r_data),
    .pix_r_valid   (pix_r_valid),
    .pix_r_ready   (pix_r_ready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .frame_start   (frame_start),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string  case_root = "tests/cases";
  string  case_name = "workload";
  string  window = "load";
  string  vcd_file = "activity.vcd";
  int     settle_cycles = 500;
  int     idle_cycles = 2000;
  int     load_offset = 8000;
  int     load_cycles = 2000;
  int     frame_cycles = 5000;
  int     errors = 0;
  longint core_cycle = 0;

  // case files
  logic [127:0] memory [0:65535];
  logic [39:0]  writes [0:MAX_WRITES-1];
  logic [31:0]  expect_left [0:MAX_PIXELS-1];
  logic [31:0]  expect_right [0:MAX_PIXELS-1];
  logic [31:0]  counts [0:3];

  task automatic load_case();
    string directory;

    directory = {case_root, "/", case_name};
    for (int index = 0; index < 65536; index++)
      memory[index] = '0;
    for (int index = 0; index < MAX_WRITES; index++)
      writes[index] = 'x;
    counts[0] = 'x;
    $readmemh({directory, "/mem.hex"}, memory);
    $readmemh({directory, "/regs.hex"}, writes);
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/expect_l.hex"}, expect_left);
    $readmemh({directory, "/expect_r.hex"}, expect_right);
    if ($isunknown(counts[0]) || $isunknown(writes[0]))
      fail({"cannot read the case ", directory});
  endtask

  function automatic void fail(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // clocks
  // core_clk runs at the period that the run is given. The high phase is
  // rounded down to the picosecond, so that the two phases add up to the
  // period exactly (416 and 417 ps at 833 ps).
  real core_period_ns = 0.0;
  real core_high_ns;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("POWER_TB FAIL no core_clk period given (+core_period_ns)");
      $finish;
    end
    core_high_ns = $floor(core_period_ns * 500.0 + 0.001) / 1000.0;
    #0.1;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // AXI read slave
  // Bursts are served in order of acceptance, each LATENCY cycles after its
  // request, at one beat a cycle.
  logic [3:0]   burst_id [$];
  logic [39:0]  burst_address [$];
  logic [7:0]   burst_length [$];
  longint       burst_due [$];
  int           beat = 0;

  always @(posedge core_clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      burst_id.push_back(m_axi_arid);
      burst_address.push_back(m_axi_araddr);
      burst_length.push_back(m_axi_arlen);
      burst_due.push_back(core_cycle + LATENCY);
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

  always @(negedge core_clk) begin
    logic [39:0] address;

    if (burst_due.size() > 0 && burst_due[0] <= core_cycle) begin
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

  // pixel streams
  int left_taken = 0;
  int right_taken = 0;

  always @(posedge core_clk) begin
    if (pix_l_valid === 1'b1) begin
      if (pix_l_data !== expect_left[left_taken])
        fail($sformatf("left pixel %0d is %h, expected %h", left_taken, pix_l_data, expect_left[left_taken]));
      left_taken++;
    end
    if (pix_r_valid === 1'b1) begin
      if (pix_r_data !== expect_right[right_taken])
        fail($sformatf("right pixel %0d is %h, expected %h", right_taken, pix_r_data, expect_right[right_taken]));
      right_taken++;
    end
    if (reset_core_n && (pix_l_valid === 1'bx || pix_r_valid === 1'bx || m_axi_arvalid === 1'bx))
      fail("a valid output is unknown");
  end

  // register port
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    int waited;

    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for a write of %h", address));
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 32);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Activity of the window only
  // The dump is never switched off, because that writes every signal as
  // unknown at its end. The run finishes at the end of the window instead.
  task automatic record(input string name, input int cycles);
    int left_before;
    int right_before;

    @(posedge core_clk);
    left_before = left_taken;
    right_before = right_taken;
    $display("FIGURE %s_from_ns %0.1f", name, $realtime);
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    wait_core_cycles(cycles);
    $display("FIGURE %s_to_ns %0.1f", name, $realtime);
    $display("FIGURE %s_pixels %0d", name, left_taken - left_before + right_taken - right_before);
  endtask

  realtime edge_time;

  initial begin
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("load_offset=%d", load_offset));
    void'($value$plusargs("load_cycles=%d", load_cycles));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    load_case();

    // Power-on reset
    reset_core_n = 1'b0;
    reset_cfg_n = 1'b0;
    wait_core_cycles(40);
    reset_core_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    #1.25;
    reset_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Period as simulated
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    $display("FIGURE core_period_ps %0.1f", 1000.0 * ($realtime - edge_time));

    // Registers of the case, CONTROL.enable last
    for (int index = 0; index < MAX_WRITES && !$isunknown(writes[index]); index++)
      register_write(writes[index][39:32], writes[index][31:0]);
    wait_core_cycles(settle_cycles);

    if (window == "idle") begin
      record("idle", idle_cycles);
      if (left_taken + right_taken != 0 || m_axi_arvalid !== 1'b0)
        fail("the idle block moved pixels or requests");
    end else if (window == "load") begin
      @(negedge cfg_clk);
      frame_start = 1'b1;
      @(negedge cfg_clk);
      frame_start = 1'b0;
      wait_core_cycles(load_offset);
      if (left_taken == 0 || right_taken == 0)
        fail($sformatf("no pixels within %0d cycles of the frame start", load_offset));
      record("load", load_cycles);
      if (left_taken >= int'(counts[0]) || right_taken >= int'(counts[1]))
        fail("the frame ended inside the window");
    end else if (window == "frame") begin
      // The frame window dumps nothing here. A bench around this one dumps
      // the signals it needs from the frame start on.
      @(negedge cfg_clk);
      $display("FIGURE frame_from_ns %0.1f", $realtime);
      frame_start = 1'b1;
      @(negedge cfg_clk);
      frame_start = 1'b0;
      wait_core_cycles(frame_cycles);
      $display("FIGURE frame_to_ns %0.1f", $realtime);
      $display("FIGURE frame_cycles %0d", frame_cycles);
      if (left_taken == 0 || right_taken == 0)
        fail($sformatf("no pixels within %0d cycles of the frame start", frame_cycles));
    end else begin
      fail({"unknown window ", window});
    end

    $display("power_tb %s: %0d left and %0d right pixels checked", window, left_taken, right_taken);
    if (errors == 0)
      $display("POWER_TB PASS");
    else
      $display("POWER_TB FAIL %0d error(s)", errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("POWER_TB FAIL %0d error(s)", errors);
    $finish;
  end
endmodule
