// Top counter testbench

`timescale 1ns/1ps

module fhc_top_count_tb;

  localparam int LANES = 4;
  localparam int PORTS = 32;
  localparam int UPPER_HALF = 1 << 16;

  // One PRB a symbol in a one-PRB section, so that every symbol gives a frame of 22 bytes
  localparam int FRAME_BYTES = 12 + 6 + 4;
  localparam int WORDS_PER_SYMBOL = 6;

  // A lane sends a symbol every 14 dfe_clk cycles, 140 M frames/s from four lanes, below the
  // framer's 150 M frames/s of one PRB, so that the queue never fills
  localparam int IDLE_PER_SYMBOL = 8;
  localparam int SYMBOLS_PER_LANE = UPPER_HALF / LANES + 25;

  localparam logic [15:0] REG_RL_CTRL = 16'h0010;
  localparam logic [15:0] REG_QDROP = 16'h0020;
  localparam logic [15:0] REG_FRAMES = 16'h0030;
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

  task automatic fail(input string reason);
    $display("[%0t] BENCH FAIL %s", $time, reason);
    $fatal(1, "top counter testbench failed");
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

  // Drive each lane's ports in turn
  bit traffic_on = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dfe_driver
    initial begin
      dfe_valid[lane] = 1'b0;
      dfe_data[lane] = '0;
      dfe_port[lane] = '0;
      dfe_sos[lane] = 1'b0;
      dfe_time[lane] = '0;
      wait (traffic_on);
      for (int symbol = 0; symbol < SYMBOLS_PER_LANE; symbol++) begin
        for (int word = 0; word < WORDS_PER_SYMBOL + IDLE_PER_SYMBOL; word++) begin
          @(posedge dfe_clk[lane]);
          dfe_valid[lane] <= word < WORDS_PER_SYMBOL;
          dfe_port[lane] <= 4'(symbol % 8);
          dfe_sos[lane] <= word == 0;
          dfe_time[lane] <= 22'(symbol / 8) << 4;
          dfe_data[lane] <= {$urandom, $urandom};
        end
      end
      @(posedge dfe_clk[lane]);
      dfe_valid[lane] <= 1'b0;
    end
  end

  // Count and check the frames
  longint frames = 0;
  int frame_bytes = 0;
  logic [7:0] frame [32];
  int port_frames [PORTS];

  always @(posedge mac_clk) begin
    if (mac_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      for (int index = 0; index < 16; index++) begin
        if (m_axis_tkeep[index]) begin
          if (frame_bytes < 32) frame[frame_bytes] = m_axis_tdata[8 * index +: 8];
          frame_bytes++;
        end
      end
      if (m_axis_tlast) begin
        check_frame();
        frames++;
        frame_bytes = 0;
      end
    end
  end

  task automatic check_frame();
    int port;
    if (frame_bytes != FRAME_BYTES) fail($sformatf("frame %0d has %0d bytes, expected %0d", frames, frame_bytes, FRAME_BYTES));
    if (frame[0] != 8'h10 || frame[1] != 8'h00 || {frame[2], frame[3]} != 16'(FRAME_BYTES - 4)) begin
      fail($sformatf("frame %0d has eCPRI header %02h %02h %02h %02h", frames, frame[0], frame[1], frame[2], frame[3]));
    end
    if (frame[7] != 8'h80 || frame[8] != 8'h10) fail($sformatf("frame %0d has bytes 7 and 8 %02h %02h", frames, frame[7], frame[8]));

    // Section header: the port as sectionId, PRB 0, one PRB at iqWidth 1
    port = int'({frame[12], frame[13][7:4]});
    if (port >= PORTS || frame[13][3:0] != 4'h0 || frame[14] != 8'h00 || frame[15] != 8'h01 || frame[16] != 8'h11 || frame[17] != 8'h00) begin
      fail($sformatf("frame %0d has section header %02h %02h %02h %02h %02h %02h", frames, frame[12], frame[13],
                     frame[14], frame[15], frame[16], frame[17]));
    end
    if (frame[6] != 8'(port_frames[port])) fail($sformatf("port %0d frame %0d has ecpriSeqid %0d", port, port_frames[port], frame[6]));
    port_frames[port]++;
  endtask

  // Main sequence
  initial begin
    logic [31:0] value;
    logic [63:0] row;
    longint sent;
    longint earlier;

    fork
      begin
        #(1.0e6);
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

    // Configure every port for width 1 and one row with a one-PRB section
    $display("[%0t] configure 32 ports", $time);
    apb_write(REG_RL_CTRL, 32'h0000_0600);
    for (int port = 0; port < PORTS; port++) begin
      row = 64'(12'hFFF) | 64'(port) << 12 | 64'(0) << 24 | 64'(1) << 34;
      apb_write(16'(REG_TABLE_LO + 8 * 16 * port), row[31:0]);
      apb_write(16'(REG_TABLE_LO + 8 * 16 * port + 4), row[63:32]);
      apb_write(16'(REG_LANE + 16'h0400 * (port / 8) + 4 * (4 * (port % 8) + 1)), 32'd1);
      apb_write(16'(REG_LANE + 16'h0400 * (port / 8) + 4 * (4 * (port % 8) + 2)), 32'd1);
    end

    // Send the symbols and wait for their frames
    sent = longint'(LANES) * SYMBOLS_PER_LANE;
    $display("[%0t] %0d symbols of one PRB from four lanes", $time, sent);
    traffic_on = 1'b1;
    while (frames < sent) begin
      earlier = frames;
      #(10000.0);
      $display("[%0t] %0d frames", $time, frames);
      if (frames == earlier) fail($sformatf("frames stopped at %0d of %0d", frames, sent));
    end
    #(1000.0);

    // Check FRAMES and QDROP
    apb_read(REG_FRAMES, value);
    $display("[%0t] FRAMES reads %0d, %0d frames seen", $time, value, frames);
    if (longint'(value) != frames) fail($sformatf("FRAMES reads %0d after %0d frames", value, frames));
    if (value[31:16] == '0) fail($sformatf("FRAMES reads %0d, below the upper half", value));
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(16'(REG_QDROP + 4 * lane), value);
      if (value != 32'd0) fail($sformatf("QDROP of lane %0d reads %0d", lane, value));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
