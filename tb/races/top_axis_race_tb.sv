// Output stage core reset race

`timescale 1ns/1ps

module top_axis_race_tb;

  localparam realtime CORE_PERIOD = 0.94118;
  localparam realtime MAC_PERIOD = 2.56;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam int BEATS_MAX = 16;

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

  // Record every beat taken; tready stays high, so a beat is taken in each cycle with tvalid
  logic monitor_on = 1'b0;
  int beat_count = 0;
  logic [127:0] beat_data [BEATS_MAX];
  logic [15:0] beat_keep [BEATS_MAX];
  logic beat_last [BEATS_MAX];

  always @(negedge mac_clk) begin
    if (monitor_on) begin
      if (m_axis_tvalid === 1'b1) begin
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
      else if (m_axis_tvalid !== 1'b0) begin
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
