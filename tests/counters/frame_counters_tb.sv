// Saturation of the frame and AXI error counters of the frame control
module frame_counters_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SATURATED = 'hFFFF;
  localparam int HANDSHAKE_EDGES = 8;
  localparam int BUSY_CYCLES = 9;
  localparam longint TIME_LIMIT_NS = 5_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start_req = 1'b0;
  logic start_ack;
  logic frame_begin;
  logic busy = 1'b0;
  logic axi_error = 1'b0;
  logic root_enable;
  logic status_req = 1'b0;
  logic status_ack;
  logic status_frame_active;
  logic [15:0] status_frame_count;
  logic [15:0] status_axi_error_count;

  int errors = 0;
  int frames = 0;
  int error_pulses = 0;
  int total_frames = 0;
  int total_pulses = 0;

  wrp_frame_control dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start_req              (start_req),
    .start_ack              (start_ack),
    .hold_view_width        (12'd0),
    .hold_view_height       (12'd0),
    .hold_source_width      (12'd0),
    .hold_source_height     (12'd0),
    .hold_source_base       ('0),
    .hold_source_stride     ('0),
    .hold_mesh_left_base    ('0),
    .hold_mesh_right_base   ('0),
    .hold_mesh_stride       ('0),
    .hold_fovea_left_x0     ('0),
    .hold_fovea_left_x1     ('0),
    .hold_fovea_left_y0     ('0),
    .hold_fovea_left_y1     ('0),
    .hold_fovea_right_x0    ('0),
    .hold_fovea_right_x1    ('0),
    .hold_fovea_right_y0    ('0),
    .hold_fovea_right_y1    ('0),
    .frame_begin            (frame_begin),
    .view_width             (),
    .view_height            (),
    .source_width           (),
    .source_height          (),
    .source_base            (),
    .source_stride          (),
    .mesh_left_base         (),
    .mesh_right_base        (),
    .mesh_stride            (),
    .fovea_left_x0          (),
    .fovea_left_x1          (),
    .fovea_left_y0          (),
    .fovea_left_y1          (),
    .fovea_right_x0         (),
    .fovea_right_x1         (),
    .fovea_right_y0         (),
    .fovea_right_y1         (),
    .front_busy             (busy),
    .cache_busy             (1'b0),
    .filter_busy_l          (1'b0),
    .filter_busy_r          (1'b0),
    .output_busy_l          (1'b0),
    .output_busy_r          (1'b0),
    .axi_error              (axi_error),
    .root_enable            (root_enable),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .status_frame_active    (status_frame_active),
    .status_frame_count     (status_frame_count),
    .status_axi_error_count (status_axi_error_count)
  );

  always #0.5 clk = ~clk;

  function automatic void report(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic int saturate(input int count);
    return count < SATURATED ? count : SATURATED;
  endfunction

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    frames = 0;
    error_pulses = 0;
  endtask

  // Status sample over the four-phase handshake, judged against the counts
  // of this bench since the last reset
  task automatic expect_status(input bit active, input string what);
    int waited;

    @(negedge clk);
    status_req = 1'b1;
    waited = 0;
    while (status_ack !== 1'b1 && waited < HANDSHAKE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (status_ack !== 1'b1)
      report($sformatf("%s: no status_ack %0d cycles after status_req", what, HANDSHAKE_EDGES));
    else if (status_frame_active !== active || status_frame_count !== 16'(saturate(frames))
             || status_axi_error_count !== 16'(saturate(error_pulses)))
      report($sformatf("%s: active %b, frame count %h, AXI error count %h; expected %b, %h, %h after %0d frames and %0d error pulses",
                       what, status_frame_active, status_frame_count, status_axi_error_count,
                       active, 16'(saturate(frames)), 16'(saturate(error_pulses)), frames, error_pulses));
    status_req = 1'b0;
    waited = 0;
    while (status_ack !== 1'b0 && waited < HANDSHAKE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (status_ack !== 1'b0)
      report($sformatf("%s: status_ack still high %0d cycles after status_req fell", what, HANDSHAKE_EDGES));
  endtask

  // A frame starts over the start handshake and stays busy until ended
  task automatic begin_frame();
    int waited;

    @(negedge clk);
    start_req = 1'b1;
    waited = 0;
    while (start_ack !== 1'b1 && waited < HANDSHAKE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (start_ack !== 1'b1)
      report("no start_ack for a start request while idle");
    busy = 1'b1;
    start_req = 1'b0;
    while (start_ack !== 1'b0 && waited < 2 * HANDSHAKE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (start_ack !== 1'b0)
      report("start_ack still high after start_req fell");
  endtask

  // The frame ends once every unit is idle, and root_enable falls a cycle later
  task automatic end_frame();
    int waited;

    busy = 1'b0;
    waited = 0;
    while (root_enable !== 1'b0 && waited < HANDSHAKE_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (root_enable !== 1'b0)
      report("the frame did not end with every unit idle");
    frames++;
    total_frames++;
  endtask

  task automatic run_frames(input int count);
    repeat (count) begin
      begin_frame();
      repeat (BUSY_CYCLES) @(negedge clk);
      end_frame();
    end
  endtask

  // axi_error high for a number of cycles, one pulse of the cache in each
  task automatic pulse_errors(input int cycles, input bit counted);
    @(negedge clk);
    axi_error = 1'b1;
    repeat (cycles) @(negedge clk);
    axi_error = 1'b0;
    if (counted) begin
      error_pulses += cycles;
      total_pulses += cycles;
    end
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $error("COUNTERS FAIL: time limit of %0d ns reached, %0d frames and %0d error pulses so far",
           TIME_LIMIT_NS, total_frames, total_pulses);
    $finish;
  end

  initial begin
    core_reset();
    expect_status(1'b0, "after reset");

    // errors count only while the root gate is open
    pulse_errors(16, 1'b0);
    expect_status(1'b0, "after error pulses while idle");

    // AXI_ERROR_COUNT to 0xFFFF and past it, in one long frame
    begin_frame();
    pulse_errors(SATURATED - 1, 1'b1);
    expect_status(1'b1, "one error short of saturation");
    pulse_errors(1, 1'b1);
    expect_status(1'b1, "at saturation of the error count");
    pulse_errors(3, 1'b1);
    expect_status(1'b1, "after errors at saturation");
    end_frame();
    expect_status(1'b0, "after the error frame");

    // FRAME_COUNT to 0xFFFF and past it
    run_frames(SATURATED - 1 - frames);
    expect_status(1'b0, "one frame short of saturation");
    run_frames(1);
    expect_status(1'b0, "at saturation of the frame count");
    run_frames(3);
    expect_status(1'b0, "after frames at saturation");

    // the core reset clears both, and counting starts again
    core_reset();
    expect_status(1'b0, "after a reset at saturation");
    run_frames(1);
    pulse_errors(2, 1'b0);
    expect_status(1'b0, "after a frame and error pulses while idle");

    $display("frame_counters_tb: %0d frames, %0d counted error pulses", total_frames, total_pulses);
    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $error("COUNTERS FAIL: %0d error(s)", errors);
    $finish;
  end
endmodule
