// Output stage core reset race

`timescale 1ns/1ps

module top_axis_race_tb;

  localparam realtime CORE_PERIOD = 0.94118;
  localparam realtime MAC_PERIOD = 2.56;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam int BEATS_MAX = 48;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  logic         ax_wvalid = 1'b0;
  logic         ax_wready;
  logic [127:0] ax_wdata = '0;
  logic [15:0]  ax_wkeep = '0;
  logic         ax_wlast = 1'b0;
  logic         mac_in_reset;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;

  top_axis dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .ax_wvalid     (ax_wvalid),
    .ax_wready     (ax_wready),
    .ax_wdata      (ax_wdata),
    .ax_wkeep      (ax_wkeep),
    .ax_wlast      (ax_wlast),
    .mac_in_reset  (mac_in_reset),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #(MAC_PERIOD / 2.0) mac_clk = ~mac_clk;
  end

  int failures = 0;

  task automatic fail(input string reason);
    $display("%0.3f ns: error: %s", $realtime, reason);
    failures++;
  endtask

  // Record every beat taken
  // The bench changes tready only just after a mac_clk edge, so that the value seen here is the one
  // that the next edge takes.
  logic monitor_on = 1'b0;
  int beat_count = 0;
  logic [127:0] beat_data [BEATS_MAX];
  logic [15:0] beat_keep [BEATS_MAX];
  logic beat_last [BEATS_MAX];
  logic beat_waiting = 1'b0;
  logic [144:0] beat_waited;
  logic [144:0] beat_now;

  always @(negedge mac_clk) begin
    if (monitor_on) begin
      beat_now = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (beat_waiting && (m_axis_tvalid !== 1'b1 || beat_now !== beat_waited)) begin
        fail("beat changed or withdrawn while tready was low");
      end
      beat_waiting = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      beat_waited = beat_now;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (beat_count == BEATS_MAX) begin
          fail("too many beats");
        end
        else begin
          beat_data[beat_count] = m_axis_tdata;
          beat_keep[beat_count] = m_axis_tkeep;
          beat_last[beat_count] = m_axis_tlast;
          $display("%0.3f ns: beat %0d: tdata %h tkeep %h tlast %b", $realtime, beat_count, m_axis_tdata[31:0],
                   m_axis_tkeep, m_axis_tlast);
          beat_count++;
        end
      end
      else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
      end
    end
  end

  // Push one beat into the FIFO once it is ready
  task automatic push_beat(input int label, input logic last);
    @(negedge core_clk);
    while (ax_wready !== 1'b1) @(negedge core_clk);
    ax_wvalid = 1'b1;
    ax_wdata = {4{32'(label)}};
    ax_wkeep = 16'hFFFF;
    ax_wlast = last;
    @(negedge core_clk);
    ax_wvalid = 1'b0;
    ax_wlast = 1'b0;
  endtask

  // Compare the beats with the expected stream
  task automatic expect_beat(input int index, input int label, input logic [15:0] keep, input logic last);
    if (index >= beat_count) begin
      fail($sformatf("beat %0d missing, expected tkeep %h tlast %b", index, keep, last));
    end
    else if (beat_keep[index] !== keep || beat_last[index] !== last || (keep != '0 && beat_data[index] !== {4{32'(label)}})) begin
      fail($sformatf("beat %0d is tdata %h tkeep %h tlast %b, expected tdata %h tkeep %h tlast %b", index,
                     beat_data[index][31:0], beat_keep[index], beat_last[index], 32'(label), keep, last));
    end
  endtask

  // Race the read pointers against read_up in an open frame
  // read_up is held across the edge at which core_rst_n is asserted. Pointers that took the reset
  // ahead of read_up would pop entry 0 again at the next edge.
  logic up_held;

  task automatic read_up_race(input int first, input bit earlier_frame);
    int start;
    int index;
    int label;
    int failures_before;

    failures_before = failures;
    start = beat_count;

    // Clear the pointers with a core reset while no frame is open
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    wait (ax_wready === 1'b1);
    $display("%0.3f ns: FIFO pointers cleared, %0d beats taken", $realtime, beat_count);

    // Send a one-beat frame from entry 0
    if (earlier_frame) begin
      push_beat(first - 1, 1'b1);
      repeat (20) @(posedge mac_clk);
      expect_beat(start, first - 1, 16'hFFFF, 1'b1);
      start++;
      $display("%0.3f ns: one-beat frame %0h taken from entry 0", $realtime, first - 1);
    end

    // Let the MAC take the first two beats of the frame
    push_beat(first, 1'b0);
    push_beat(first + 1, 1'b0);
    repeat (20) @(posedge mac_clk);

    // Stop the MAC and queue four more beats
    @(posedge mac_clk);
    #0.1;
    m_axis_tready = 1'b0;
    for (int beat = 2; beat < 6; beat++) push_beat(first + beat, 1'b0);
    repeat (20) @(posedge mac_clk);
    if (beat_count != start + 2 || m_axis_tvalid !== 1'b1 || m_axis_tdata[31:0] !== 32'(first + 2)) begin
      fail($sformatf("%0d beats taken and tvalid %b with tdata %h, expected beat %0h waiting", beat_count - start,
                     m_axis_tvalid, m_axis_tdata[31:0], first + 2));
    end
    $display("%0.3f ns: beats %0h and %0h taken, %0h waits in the stage, %0h to %0h in the FIFO", $realtime, first,
             first + 1, first + 2, first + 3, first + 5);

    // Raise tready and assert core_rst_n 20 ps before the next mac_clk edge
    @(posedge mac_clk);
    #0.1;
    m_axis_tready = 1'b1;
    $display("%0.3f ns: tready raised", $realtime);
    #(MAC_PERIOD - 0.12);
    core_rst_n = 1'b0;
    up_held = dut.read_up;
    force dut.read_up = up_held;
    $display("%0.3f ns: core_rst_n asserted for %0.1f ns, read_up held at %b across the next edge", $realtime,
             CORE_RESET_NS, up_held);
    @(posedge mac_clk);
    #0.05;
    release dut.read_up;
    #(CORE_RESET_NS - 0.07);
    core_rst_n = 1'b1;
    $display("%0.3f ns: core_rst_n released", $realtime);

    // Send a new frame of two beats after the reset
    wait (ax_wready === 1'b1);
    push_beat(first + 6, 1'b0);
    push_beat(first + 7, 1'b1);
    repeat (20) @(posedge mac_clk);
    $display("%0.3f ns: new frame sent, %0d beats taken", $realtime, beat_count);

    // Expect the open frame's own beats in order from its first, one empty tlast beat, then the new frame
    index = start;
    label = first;
    while (index < beat_count && label < first + 6 && beat_keep[index] !== 16'h0000 && beat_last[index] !== 1'b1) begin
      expect_beat(index, label, 16'hFFFF, 1'b0);
      index++;
      label++;
    end
    if (label < first + 3) fail($sformatf("frame closed after beat %0h, before the beat in the stage", label - 1));
    expect_beat(index, 0, 16'h0000, 1'b1);
    expect_beat(index + 1, first + 6, 16'hFFFF, 1'b0);
    expect_beat(index + 2, first + 7, 16'hFFFF, 1'b1);
    if (beat_count != index + 3) fail($sformatf("%0d beats, expected %0d", beat_count, index + 3));
    if (failures != failures_before) begin
      fail("core reset must end the open frame with its own beats, each once and in order, then a tlast beat with tkeep 0");
    end
  endtask

  initial begin
    logic enable_held;

    #CORE_RESET_NS;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    monitor_on = 1'b1;
    wait (ax_wready === 1'b1);
    $display("%0.3f ns: FIFO open for writes", $realtime);

    // Open a frame of three beats and let the MAC take them all
    for (int beat = 1; beat <= 3; beat++) push_beat(beat, 1'b0);
    repeat (20) @(posedge mac_clk);
    if (beat_count != 3) fail($sformatf("%0d beats before the reset, expected 3", beat_count));
    if (m_axis_tvalid !== 1'b0 || dut.frame_open !== 1'b1) fail("frame not open with the stage idle");
    $display("%0.3f ns: three beats taken, frame open, FIFO empty", $realtime);

    // Assert core_rst_n 20 ps before a mac_clk edge, and let the output stage's clock gate take
    // the fall one edge after the other flops by holding its latched enable across that edge.
    @(posedge mac_clk);
    #(MAC_PERIOD - 0.02);
    core_rst_n = 1'b0;
    enable_held = dut.u_load_gate.enable_latched;
    force dut.u_load_gate.enable_latched = enable_held;
    $display("%0.3f ns: core_rst_n asserted for %0.1f ns, load gate enable held at %b across the next edge", $realtime,
             CORE_RESET_NS, enable_held);
    @(posedge mac_clk);
    #0.05;
    release dut.u_load_gate.enable_latched;
    #(CORE_RESET_NS - 0.07);
    core_rst_n = 1'b1;
    $display("%0.3f ns: core_rst_n released", $realtime);

    // A second frame of two beats after the reset
    wait (ax_wready === 1'b1);
    push_beat(4, 1'b0);
    push_beat(5, 1'b1);
    repeat (20) @(posedge mac_clk);
    $display("%0.3f ns: second frame sent, %0d beats taken", $realtime, beat_count);

    // One closing beat after the last beat taken, then the new frame
    expect_beat(0, 1, 16'hFFFF, 1'b0);
    expect_beat(1, 2, 16'hFFFF, 1'b0);
    expect_beat(2, 3, 16'hFFFF, 1'b0);
    expect_beat(3, 0, 16'h0000, 1'b1);
    expect_beat(4, 4, 16'hFFFF, 1'b0);
    expect_beat(5, 5, 16'hFFFF, 1'b1);
    if (beat_count != 6) fail($sformatf("%0d beats, expected 6", beat_count));

    // Race read_up with the frame's first beat at entry 0
    $display("%0.3f ns: read_up race, frame from entry 0", $realtime);
    read_up_race('h11, 1'b0);

    // Race read_up with a one-beat frame's tlast beat at entry 0
    $display("%0.3f ns: read_up race, one-beat frame at entry 0", $realtime);
    read_up_race('h21, 1'b1);

    if (failures == 0) $display("RACE PASS");
    else $display("RACE FAIL");
    $finish(0);
  end

  // Watchdog
  initial begin
    #5000;
    $display("%0.3f ns: error: watchdog", $realtime);
    $display("RACE FAIL");
    $finish(0);
  end

endmodule
