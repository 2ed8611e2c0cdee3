// Top rate-loop testbench

`timescale 1ns/1ps

module fhc_top_rate_tb;

  localparam int LANES = 4;
  localparam int PORTS = 32;
  localparam int FRAME_BYTES = 1024;

  // A word on 74.65% of dfe_clk cycles gives every port 91.7 M RE/s
  localparam int DUTY_NUMERATOR = 7465;
  localparam int DUTY_DENOMINATOR = 10000;

  localparam int SYMBOL = 3;
  localparam int SECOND_SYMBOL = 5;
  localparam int FLUSH_SYMBOL = 4;
  localparam real MIN_GBPS = 47.5;

  localparam logic [15:0] REG_RL_CTRL = 16'h0010;
  localparam logic [15:0] REG_RL_TARGET = 16'h0014;
  localparam logic [15:0] REG_RL_STATUS = 16'h0018;
  localparam logic [15:0] REG_QDROP = 16'h0020;
  localparam logic [15:0] REG_FRAMES = 16'h0030;
  localparam logic [15:0] REG_EAXC_ID = 16'h0400;
  localparam logic [15:0] REG_LANE = 16'h1000;
  localparam logic [15:0] REG_TABLE_LO = 16'h4000;

  // Clocks and resets
  real core_period_ns = 0.94118;
  real dfe_period_ns = 2.0346;
  real mac_period_ns = 2.56;
  real apb_period_ns = 10.0;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] dfe_clk = '0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] dfe_rst_n = '0;

  // DFE buses
  logic        dfe_valid [LANES];
  logic [63:0] dfe_data [LANES];
  logic [3:0]  dfe_port [LANES];
  logic        dfe_sos [LANES];
  logic [21:0] dfe_time [LANES];

  // AXI4-Stream and APB
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [76:0] scan_out;

  fhc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dfe_clk0      (dfe_clk[0]),
    .dfe_clk1      (dfe_clk[1]),
    .dfe_clk2      (dfe_clk[2]),
    .dfe_clk3      (dfe_clk[3]),
    .dfe_rst_n0    (dfe_rst_n[0]),
    .dfe_rst_n1    (dfe_rst_n[1]),
    .dfe_rst_n2    (dfe_rst_n[2]),
    .dfe_rst_n3    (dfe_rst_n[3]),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .dfe0_valid    (dfe_valid[0]),
    .dfe0_data     (dfe_data[0]),
    .dfe0_port     (dfe_port[0]),
    .dfe0_sos      (dfe_sos[0]),
    .dfe0_time     (dfe_time[0]),
    .dfe1_valid    (dfe_valid[1]),
    .dfe1_data     (dfe_data[1]),
    .dfe1_port     (dfe_port[1]),
    .dfe1_sos      (dfe_sos[1]),
    .dfe1_time     (dfe_time[1]),
    .dfe2_valid    (dfe_valid[2]),
    .dfe2_data     (dfe_data[2]),
    .dfe2_port     (dfe_port[2]),
    .dfe2_sos      (dfe_sos[2]),
    .dfe2_time     (dfe_time[2]),
    .dfe3_valid    (dfe_valid[3]),
    .dfe3_data     (dfe_data[3]),
    .dfe3_port     (dfe_port[3]),
    .dfe3_sos      (dfe_sos[3]),
    .dfe3_time     (dfe_time[3]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (77'd0),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name;
  int unsigned seed = 1;
  int symbol_res;
  int symbols;
  bit walk;
  bit allocations;
  real window_start_ns;

  task automatic fail(input string reason);
    $display("[%0t] BENCH FAIL %s", $time, reason);
    $fatal(1, "top rate-loop testbench failed");
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.211);
    for (longint edge_count = 1; ; edge_count++) begin
      core_clk = ~core_clk;
      #(0.211 + edge_count * core_period_ns / 2.0 - $realtime);
    end
  end

  initial begin
    #(0.437);
    for (longint edge_count = 1; ; edge_count++) begin
      mac_clk = ~mac_clk;
      #(0.437 + edge_count * mac_period_ns / 2.0 - $realtime);
    end
  end

  initial begin
    #(1.093);
    for (longint edge_count = 1; ; edge_count++) begin
      apb_clk = ~apb_clk;
      #(1.093 + edge_count * apb_period_ns / 2.0 - $realtime);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dfe_clock
    initial begin
      real start_ns = 0.173 + 0.389 * lane;
      real period_ns = dfe_period_ns * (1.0 + 3.0e-6 * lane);
      #(start_ns);
      for (longint edge_count = 1; ; edge_count++) begin
        dfe_clk[lane] = ~dfe_clk[lane];
        #(start_ns + edge_count * period_ns / 2.0 - $realtime);
      end
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > 2000) fail($sformatf("APB access to 0x%04h got no apb_pready", address));
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%04h ended with pslverr %b", address, apb_pslverr));
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, rdata);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, 32'd0, rdata);
  endtask

  // Pick the level k of a PRB, so that its I and Q are uniform within +/-2^(k-1)
  // Scheduled allocations last 2 to 24 PRBs at one level: k from 9 to 15 in seven of ten, and
  // noise (k from 3 to 5) in the others.
  int walk_level [PORTS];
  int allocation_left [PORTS];

  function automatic int prb_level(input int lane, input int port, input int prb);
    if (allocations) begin
      if (prb == 0 || allocation_left[port] == 0) begin
        allocation_left[port] = int'($urandom_range(24, 2));
        walk_level[port] = int'($urandom_range(9, 0)) < 7 ? int'($urandom_range(15, 9)) : int'($urandom_range(5, 3));
      end
      allocation_left[port]--;
      return walk_level[port];
    end
    if (walk) begin
      int step = int'($urandom_range(3)) - 1;
      if (prb == 0) begin
        walk_level[port] = int'($urandom_range(16, 1));
      end
      else if (walk_level[port] + step < 1 || walk_level[port] + step > 16) begin
        walk_level[port] -= step;
      end
      else begin
        walk_level[port] += step;
      end
      return walk_level[port];
    end
    if (lane == 0) begin
      return prb % 2 == 0 ? int'($urandom_range(16, 12)) : int'($urandom_range(4, 1));
    end
    return 12;
  endfunction

  function automatic logic [15:0] sample(input int level);
    return 16'(int'($urandom_range((1 << level) - 1)) - (1 << (level - 1)));
  endfunction

  // Drive each lane's eight ports in turn, one or two symbols each, then a start of symbol of an
  // empty section that closes every port's last packet
  bit traffic_on = 1'b0;
  int lanes_done = 0;
  realtime traffic_start_ns;
  realtime traffic_end_ns;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dfe_driver
    initial begin
      int words_per_symbol;
      int word_count;
      int port;
      int re;
      int level [8];
      int credit;
      int symbol_index;
      dfe_valid[lane] = 1'b0;
      dfe_data[lane] = '0;
      dfe_port[lane] = '0;
      dfe_sos[lane] = 1'b0;
      dfe_time[lane] = '0;
      wait (traffic_on);
      words_per_symbol = symbol_res / 2;
      word_count = 0;
      credit = 1733 * lane;
      while (word_count < 8 * (symbols * words_per_symbol + 1)) begin
        @(posedge dfe_clk[lane]);
        credit += DUTY_NUMERATOR;
        if (credit < DUTY_DENOMINATOR) begin
          dfe_valid[lane] <= 1'b0;
          continue;
        end
        credit -= DUTY_DENOMINATOR;
        port = word_count % 8;
        symbol_index = (word_count / 8) / words_per_symbol;
        re = 2 * ((word_count / 8) % words_per_symbol);
        if (symbol_index < symbols) begin
          if (re % 12 == 0) level[port] = prb_level(lane, 8 * lane + port, re / 12);
          dfe_sos[lane] <= re == 0;
          dfe_time[lane] <= 22'((1 << 14) | (2 << 10) | (5 << 4) | (symbol_index == 0 ? SYMBOL : SECOND_SYMBOL));
          dfe_data[lane] <= {sample(level[port]), sample(level[port]), sample(level[port]), sample(level[port])};
        end
        else begin
          dfe_sos[lane] <= 1'b1;
          dfe_time[lane] <= 22'((1 << 14) | (2 << 10) | (5 << 4) | FLUSH_SYMBOL);
          dfe_data[lane] <= '0;
        end
        dfe_valid[lane] <= 1'b1;
        dfe_port[lane] <= 4'(port);
        word_count++;
      end
      @(posedge dfe_clk[lane]);
      dfe_valid[lane] <= 1'b0;
      lanes_done++;
    end
  end

  // Count the output bytes in the measuring window, and parse every frame
  bit window_on = 1'b0;
  longint window_bytes = 0;
  longint frames = 0;
  int lane_frames [LANES];
  int port_prbs [PORTS];
  logic [7:0] frame [FRAME_BYTES];
  int frame_length = 0;
  int gaps = 0;
  string first_gap;

  always @(posedge mac_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      for (int index = 0; index < 16; index++) begin
        if (m_axis_tkeep[index]) begin
          if (frame_length < FRAME_BYTES) frame[frame_length] = m_axis_tdata[8 * index +: 8];
          frame_length++;
          if (window_on) window_bytes++;
        end
      end
      if (m_axis_tlast) begin
        check_frame();
        frames++;
        frame_length = 0;
      end
    end
  end

  // Check the frame's length and runs, and count its PRBs for its port
  task automatic check_frame();
    int port;
    int position;
    int width;
    int count;
    if (frame_length > FRAME_BYTES || frame_length < 18) fail($sformatf("frame %0d has %0d bytes", frames, frame_length));
    if (frame[0] != 8'h10 || {frame[2], frame[3]} != 16'(frame_length - 4)) begin
      fail($sformatf("frame %0d of %0d bytes has eCPRI header %02h %02h %02h %02h", frames, frame_length, frame[0],
                     frame[1], frame[2], frame[3]));
    end
    port = int'({frame[4], frame[5]}) - 16'h1200;
    if (port < 0 || port >= PORTS) fail($sformatf("frame %0d has ecpriPcid %02h%02h", frames, frame[4], frame[5]));
    position = 12;
    while (position < frame_length) begin
      width = frame[position + 4][7:4] == 4'd0 ? 16 : int'(frame[position + 4][7:4]);
      count = int'(frame[position + 3]);
      if ({frame[position], frame[position + 1][7:4]} != 12'(port)) begin
        fail($sformatf("frame %0d of port %0d has sectionId %02h%01h", frames, port, frame[position],
                       frame[position + 1][7:4]));
      end
      if (int'({frame[position + 1][1:0], frame[position + 2]}) != port_prbs[port] % (symbol_res / 12)) begin
        if (gaps == 0) begin
          first_gap = $sformatf("port %0d frame starts at PRB %0d after %0d PRBs", port,
                                int'({frame[position + 1][1:0], frame[position + 2]}), port_prbs[port]);
        end
        gaps++;
      end
      port_prbs[port] += count;
      position += 6 + count * (1 + 3 * width);
    end
    if (position != frame_length) fail($sformatf("frame %0d of port %0d: runs cover %0d of %0d bytes", frames, port,
                                                 position, frame_length));
    lane_frames[port / 8]++;
  endtask

  // Read the loop's state and the drop counters every 2 us
  int status_reads = 0;
  int max_offset = 0;
  int max_backlog = 0;

  // The offset lags the backlog and the page count that it is read with by a cycle, so a step of
  // one is allowed
  task automatic check_offset(input logic [31:0] status);
    int backlog_offset = int'(status[27:16]) > 512 ? (int'(status[27:16]) - 512) >> 6 : 0;
    int page_offset = int'(status[14:8]) > 20 ? (32 * (int'(status[14:8]) - 20)) >> 6 : 0;
    int offset = backlog_offset > page_offset ? backlog_offset : page_offset;
    if (offset > 15) offset = 15;
    if (int'(status[3:0]) > offset + 1 || int'(status[3:0]) + 1 < offset) begin
      fail($sformatf("RL_STATUS %08h: offset %0d for backlog %0d and %0d pages, expected %0d", status, status[3:0],
                     status[27:16], status[14:8], offset));
    end
  endtask

  task automatic report_status();
    logic [31:0] status;
    logic [31:0] value;
    int qdrop [LANES];
    apb_read(REG_RL_STATUS, status);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(16'(REG_QDROP + 4 * lane), value);
      qdrop[lane] = int'(value);
    end
    status_reads++;
    check_offset(status);
    if (int'(status[3:0]) > max_offset) max_offset = int'(status[3:0]);
    if (int'(status[27:16]) > max_backlog) max_backlog = int'(status[27:16]);
    $display("[%0t] offset %0d, backlog %0d beats, fullest lane %0d pages, QDROP %0d %0d %0d %0d, %0d frames", $time,
             status[3:0], status[27:16], status[14:8], qdrop[0], qdrop[1], qdrop[2], qdrop[3], frames);
  endtask

  // Main sequence
  initial begin
    logic [31:0] value;
    logic [63:0] row;
    longint earlier;
    real gbps;
    int expected_prbs;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    symbols = 1;
    walk = 1'b0;
    allocations = 1'b0;
    window_start_ns = 6000.0;
    if (test_name == "alternate") begin
      symbol_res = 2400;
    end
    else if (test_name == "walk") begin
      walk = 1'b1;
      symbol_res = 3276;
    end
    else if (test_name == "allocations") begin
      allocations = 1'b1;
      symbol_res = 3276;
      symbols = 2;
      window_start_ns = 8000.0;
    end
    else begin
      fail({"unknown test ", test_name});
    end
    expected_prbs = symbols * symbol_res / 12;

    fork
      begin
        #(400000.0);
        fail("watchdog");
      end
    join_none

    // Release the resets at their minimum lengths
    fork
      #(8.2) dfe_rst_n = '1;
      #(10.3) mac_rst_n = 1'b1;
      #(40.0) core_rst_n = 1'b1;
      #(40.0) apb_rst_n = 1'b1;
    join
    #(100.0);

    // Keep the rate loop at its reset values and configure every port
    $display("[%0t] run %s, seed %0d: %0d symbols of %0d REs", $time, test_name, seed, symbols, symbol_res);
    apb_read(REG_RL_CTRL, value);
    if (value != 32'h0000_0601) fail($sformatf("RL_CTRL reads %08h", value));
    apb_read(REG_RL_TARGET, value);
    if (value != 32'd512) fail($sformatf("RL_TARGET reads %0d", value));
    for (int port = 0; port < PORTS; port++) begin
      row = 64'(12'hFFF) | 64'(port) << 12 | 64'(0) << 24 | 64'(273) << 34;
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + SYMBOL)), row[31:0]);
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + SYMBOL) + 4), row[63:32]);
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + SECOND_SYMBOL)), row[31:0]);
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + SECOND_SYMBOL) + 4), row[63:32]);
      row = 64'(12'hFFF) | 64'(port) << 12;
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + FLUSH_SYMBOL)), row[31:0]);
      apb_write(16'(REG_TABLE_LO + 8 * (16 * port + FLUSH_SYMBOL) + 4), row[63:32]);
      apb_write(16'(REG_EAXC_ID + 4 * port), 32'h1200 + 32'(port));
      apb_write(16'(REG_LANE + 16'h0400 * (port / 8) + 4 * (4 * (port % 8))), 32'd0);
      apb_write(16'(REG_LANE + 16'h0400 * (port / 8) + 4 * (4 * (port % 8) + 1)), 32'd16);
      apb_write(16'(REG_LANE + 16'h0400 * (port / 8) + 4 * (4 * (port % 8) + 2)), 32'd1);
    end

    // Send the symbols on every port, and measure the output once the loop has settled
    $display("[%0t] %s traffic on 32 ports", $time, allocations ? "allocation" : walk ? "random-walk" : "alternating");
    traffic_on = 1'b1;
    traffic_start_ns = $realtime;
    fork
      begin
        #(window_start_ns);
        window_bytes = 0;
        window_on = 1'b1;
      end
    join_none
    while (lanes_done < LANES) begin
      #(2000.0);
      report_status();
    end
    window_on = 1'b0;
    traffic_end_ns = $realtime;
    gbps = 8.0 * window_bytes / (traffic_end_ns - traffic_start_ns - window_start_ns);
    $display("[%0t] output %0.2f Gb/s from %0.1f to %0.1f us", $time, gbps, (traffic_start_ns + window_start_ns) / 1000.0,
             traffic_end_ns / 1000.0);

    // Wait for the queue to drain
    do begin
      earlier = frames;
      #(2000.0);
      report_status();
    end while (frames != earlier);

    // Check every counter and every PRB, and that every page came back
    apb_read(REG_RL_STATUS, value);
    if (value != 32'd0) fail($sformatf("RL_STATUS reads %08h with the queue empty", value));
    apb_read(REG_FRAMES, value);
    $display("[%0t] FRAMES reads %0d, %0d frames seen, %0d %0d %0d %0d by lane, offset up to %0d, backlog up to %0d",
             $time, value, frames, lane_frames[0], lane_frames[1], lane_frames[2], lane_frames[3], max_offset,
             max_backlog);
    if (longint'(value) != frames) fail($sformatf("FRAMES reads %0d after %0d frames", value, frames));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(16'(REG_QDROP + 4 * lane), value);
      if (value != 32'd0) fail($sformatf("QDROP of lane %0d reads %0d", lane, value));
    end
    if (gaps > 0) fail($sformatf("%0d frames leave a gap in their port's PRBs, first %s", gaps, first_gap));
    for (int port = 0; port < PORTS; port++) begin
      if (port_prbs[port] != expected_prbs) fail($sformatf("port %0d sent %0d of %0d PRBs", port, port_prbs[port],
                                                          expected_prbs));
    end
    if (gbps < MIN_GBPS) fail($sformatf("output %0.2f Gb/s, below %0.1f", gbps, MIN_GBPS));
    if (max_offset == 0) fail("the rate loop never raised the offset");
    $display("BENCH PASS");
    $finish;
  end

endmodule
