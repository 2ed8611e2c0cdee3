// DFE reset event race

`timescale 1ns/1ps

module lane_rx_race_tb;

  localparam realtime CORE_PERIOD = 0.94118;
  localparam realtime DFE_PERIOD = 2.03451;
  localparam realtime DFE_RESET_NS = 8.14;
  localparam int PACKET_PRBS = 12;
  localparam int PACKETS_EXPECTED = 11;

  logic core_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfe_rst_n = 1'b0;

  logic        dfe_valid = 1'b0;
  logic [63:0] dfe_data = '0;
  logic [3:0]  dfe_port = '0;
  logic        dfe_sos = 1'b0;
  logic [21:0] dfe_time = '0;
  logic        q_valid;
  logic [1:0]  q_kind;
  logic [2:0]  q_port;
  logic [63:0] q_data;
  logic        sec_req;
  logic [2:0]  sec_port;
  logic [3:0]  sec_symbol;
  logic        sec_parity;
  logic        sec_rvalid = 1'b0;
  logic [2:0]  sec_rport = '0;
  logic        sec_rparity = 1'b0;
  logic [63:0] sec_rdata = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  fhc_lane dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_clk     (dfe_clk),
    .dfe_rst_n   (dfe_rst_n),
    .dfe_valid   (dfe_valid),
    .dfe_data    (dfe_data),
    .dfe_port    (dfe_port),
    .dfe_sos     (dfe_sos),
    .dfe_time    (dfe_time),
    .q_valid     (q_valid),
    .q_kind      (q_kind),
    .q_port      (q_port),
    .q_data      (q_data),
    .sec_req     (sec_req),
    .sec_port    (sec_port),
    .sec_symbol  (sec_symbol),
    .sec_parity  (sec_parity),
    .sec_rvalid  (sec_rvalid),
    .sec_rport   (sec_rport),
    .sec_rparity (sec_rparity),
    .sec_rdata   (sec_rdata),
    .rl_offset   (4'd0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(DFE_PERIOD / 2.0) dfe_clk = ~dfe_clk;
  end

  int failures = 0;

  task automatic fail(input string reason);
    $display("%0.3f ns: error: %s", $realtime, reason);
    failures++;
  endtask

  // Answer each section read three cycles later with the full-carrier row
  // Row: numPrb 273, startPrb 0, section ID 0x123, reMask 0xFFF
  localparam logic [63:0] ROW = {21'd0, 9'd273, 10'd0, 12'h123, 12'hFFF};

  int answer_wait = 0;
  logic [2:0] answer_port;
  logic answer_parity;

  always @(negedge core_clk) begin
    sec_rvalid = 1'b0;
    if (answer_wait > 0) begin
      answer_wait--;
      if (answer_wait == 0) begin
        sec_rvalid = 1'b1;
        sec_rport = answer_port;
        sec_rparity = answer_parity;
        sec_rdata = ROW;
      end
    end
    if (sec_req) begin
      if (answer_wait > 0) fail("second section read before the answer");
      answer_wait = 3;
      answer_port = sec_port;
      answer_parity = sec_parity;
      $display("%0.3f ns: section read of port %0d symbol %0d", $realtime, sec_port, sec_symbol);
    end
  end

  // Collect port 0's packets from the descriptors
  int packet_count = 0;
  int packet_time [16];
  int packet_start [16];
  int packet_prbs [16];
  int payload_words = 0;
  logic [63:0] word0;

  function automatic int run_prbs(input logic [63:0] word1, input int runs);
    int total;
    total = 0;
    for (int run = 0; run < runs; run++) total += int'(word1[9*run +: 5]);
    return total;
  endfunction

  logic monitor_on = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on && q_valid) begin
      if (q_port != 3'd0) fail($sformatf("word for port %0d", q_port));
      case (q_kind)
        2'd0: payload_words++;
        2'd1: word0 = q_data;
        2'd2: begin
          if (packet_count == 16) begin
            fail("more than 16 packets");
          end
          else begin
            packet_time[packet_count] = int'(word0[24:3]);
            packet_start[packet_count] = int'(word0[46:37]);
            packet_prbs[packet_count] = run_prbs(q_data, int'(word0[49:47]));
            $display("%0.3f ns: packet %0d of symbol %0d, PRBs %0d to %0d, %0d bytes in %0d words", $realtime,
                     packet_count, packet_time[packet_count], packet_start[packet_count],
                     packet_start[packet_count] + packet_prbs[packet_count] - 1, word0[58:50], payload_words);
            if ((int'(word0[58:50]) + 7) / 8 != payload_words) fail("payload length differs from the descriptor");
            packet_count++;
          end
          payload_words = 0;
        end
        default: fail("q_kind 3");
      endcase
    end
  end

  // Count the core cycles in which the DFE reset event is raised
  int event_cycles = 0;

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (dut.u_rx.dfe_reset_event === 1'b1) event_cycles++;
      else if (dut.u_rx.dfe_reset_event !== 1'b0) fail("dfe_reset_event unknown");
    end
  end

  // Count the FIFO words that come out while no new word has been written
  logic quiet_on = 1'b0;
  int quiet_words = 0;

  always @(negedge core_clk) begin
    if (quiet_on) begin
      if (dut.u_rx.fifo_valid === 1'b1) begin
        quiet_words++;
        $display("%0.3f ns: FIFO word of symbol %0d out, sos %b, entry select %b", $realtime,
                 dut.u_rx.fifo_word[90:69], dut.u_rx.fifo_word[68], dut.u_rx.read_select);
      end
      else if (dut.u_rx.fifo_valid !== 1'b0) begin
        fail("fifo_valid unknown");
      end
    end
  end

  // DFE words of equal energy on port 0, three of every four dfe_clk cycles
  int word_index = 0;

  task automatic send_word(input logic sos, input int symbol);
    @(negedge dfe_clk);
    if (word_index % 4 == 3) begin
      dfe_valid = 1'b0;
      @(negedge dfe_clk);
    end
    dfe_valid = 1'b1;
    dfe_port = 4'd0;
    dfe_sos = sos;
    dfe_time = 22'(symbol);
    for (int value = 0; value < 4; value++) begin
      dfe_data[16*value +: 16] = $urandom_range(1) ? -16'sh0800 : 16'sh0800;
    end
    word_index++;
  endtask

  task automatic stop_words();
    @(negedge dfe_clk);
    dfe_valid = 1'b0;
    dfe_sos = 1'b0;
  endtask

  // Send words first to last of a symbol, six to a PRB
  task automatic send_symbol(input int symbol, input int first, input int last);
    for (int index = first; index <= last; index++) send_word(index == 0, symbol);
  endtask

  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] data);
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  initial begin
    logic up_seen;
    logic ready_held;

    #(DFE_RESET_NS + 0.06);
    dfe_rst_n = 1'b1;
    #40;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    monitor_on = 1'b1;
    cfg_write_word(8'h02, 32'd1);
    $display("%0.3f ns: port 0 enabled", $realtime);

    // Symbol 5: PRBs 0 to 99 and 10 REs of PRB 100
    // At this level every PRB gets iqWidth 13, so each packet closes at 12 PRBs (480 bytes) and
    // the packet open at the reset holds PRBs 96 to 99.
    send_symbol(5, 0, 6 * 100 + 4);
    stop_words();
    repeat (400) @(posedge core_clk);
    $display("%0.3f ns: symbol 5 sent up to RE 9 of PRB 100, %0d packets out", $realtime, packet_count);
    if (event_cycles != 0) fail("DFE reset event before the DFE reset");

    // Assert the DFE reset 20 ps before a core_clk edge, and let dfe_up_seen take the fall one edge
    // after the other flops that sample the synchronizer by holding its value across that edge.
    @(posedge core_clk);
    #(CORE_PERIOD - 0.02);
    dfe_rst_n = 1'b0;
    up_seen = dut.u_rx.dfe_up_seen;
    force dut.u_rx.dfe_up_seen = up_seen;
    $display("%0.3f ns: dfe_rst_n asserted for %0.2f ns, dfe_up_seen held at %b across the next edge", $realtime,
             DFE_RESET_NS, up_seen);
    fork
      begin
        @(posedge core_clk);
        #0.05;
        release dut.u_rx.dfe_up_seen;
      end
      begin
        #(DFE_RESET_NS);
        dfe_rst_n = 1'b1;
        $display("%0.3f ns: dfe_rst_n released", $realtime);
      end
      begin
        // The DFE keeps sending the symbol through the reset
        send_symbol(5, 6 * 100 + 5, 6 * 128 - 1);
        stop_words();
      end
    join
    repeat (400) @(posedge core_clk);
    $display("%0.3f ns: rest of symbol 5 sent up to PRB 127, %0d packets out", $realtime, packet_count);

    // Every buffer must be free once the lane is quiet
    if (dut.u_stage.free_map !== '1) fail($sformatf("pool buffers still held: free map %b", dut.u_stage.free_map));

    // Symbol 6: PRBs 0 to 31
    send_symbol(6, 0, 6 * 32 - 1);
    stop_words();
    repeat (600) @(posedge core_clk);
    $display("%0.3f ns: symbol 6 sent, %0d packets out", $realtime, packet_count);

    // The open packet closes after PRB 99 and symbol 5 sends nothing more
    if (event_cycles != 1) fail($sformatf("DFE reset event raised in %0d core cycles, expected 1", event_cycles));
    if (packet_count != PACKETS_EXPECTED) fail($sformatf("%0d packets, expected %0d", packet_count, PACKETS_EXPECTED));
    for (int packet = 0; packet < packet_count && packet < PACKETS_EXPECTED; packet++) begin
      int symbol;
      int start;
      int prbs;
      symbol = packet < 9 ? 5 : 6;
      start = packet < 9 ? PACKET_PRBS * packet : PACKET_PRBS * (packet - 9);
      prbs = packet == 8 ? 4 : PACKET_PRBS;
      if (packet_time[packet] != symbol || packet_start[packet] != start || packet_prbs[packet] != prbs) begin
        fail($sformatf("packet %0d is symbol %0d PRBs %0d to %0d, expected symbol %0d PRBs %0d to %0d", packet,
                       packet_time[packet], packet_start[packet], packet_start[packet] + packet_prbs[packet] - 1,
                       symbol, start, start + prbs - 1));
      end
    end

    // Race read_ready against the read pointers with the FIFO empty
    // Entry 0 holds an old word, and the write pointer must not be 0, where the read pointer's reset
    // would still find the FIFO empty.
    if (dut.u_rx.fifo_valid !== 1'b0 || dut.u_rx.read_gray !== dut.u_rx.write_gray_core) fail("FIFO not empty");
    if (dut.u_rx.write_gray_core == 4'd0) fail("write pointer at 0 before the reset");
    $display("%0.3f ns: FIFO empty, write pointer %0d, entry 0 holds a word of symbol %0d", $realtime,
             dut.u_rx.write_bin, dut.u_rx.memory[0][90:69]);

    // Assert the DFE reset 20 ps before a core_clk edge, and let read_ready take the fall one edge
    // after the read pointers by holding its value across that edge.
    @(posedge core_clk);
    #(CORE_PERIOD - 0.02);
    dfe_rst_n = 1'b0;
    quiet_on = 1'b1;
    ready_held = dut.u_rx.read_ready;
    force dut.u_rx.read_ready = ready_held;
    $display("%0.3f ns: dfe_rst_n asserted for %0.2f ns, read_ready held at %b across the next edge", $realtime,
             DFE_RESET_NS, ready_held);
    fork
      begin
        @(posedge core_clk);
        #0.05;
        release dut.u_rx.read_ready;
      end
      begin
        #(DFE_RESET_NS);
        dfe_rst_n = 1'b1;
        $display("%0.3f ns: dfe_rst_n released", $realtime);
      end
    join
    repeat (100) @(posedge core_clk);
    quiet_on = 1'b0;
    if (quiet_words != 0) begin
      fail($sformatf("old words out of the FIFO in %0d cycles after the DFE reset, expected none before a new word",
                     quiet_words));
    end
    $display("%0.3f ns: lane quiet after the reset, %0d packets out", $realtime, packet_count);

    // Symbol 7: PRBs 0 to 11, whose first word must be the first out of the FIFO
    fork
      send_symbol(7, 0, 6 * 12 - 1);
      begin
        do @(negedge core_clk); while (dut.u_rx.fifo_valid !== 1'b1);
        if (dut.u_rx.fifo_word[90:68] !== {22'd7, 1'b1}) begin
          fail($sformatf("first FIFO word after the DFE reset is symbol %0d sos %b, expected the start of symbol 7",
                         dut.u_rx.fifo_word[90:69], dut.u_rx.fifo_word[68]));
        end
      end
    join
    stop_words();
    repeat (400) @(posedge core_clk);
    $display("%0.3f ns: symbol 7 sent, %0d packets out", $realtime, packet_count);

    // The reset closes symbol 6 after PRB 31, then symbol 7 comes whole
    if (dut.u_stage.free_map !== '1) fail($sformatf("pool buffers still held: free map %b", dut.u_stage.free_map));
    if (event_cycles != 2) fail($sformatf("DFE reset event raised in %0d core cycles, expected 2", event_cycles));
    if (packet_count != PACKETS_EXPECTED + 2) begin
      fail($sformatf("%0d packets, expected %0d", packet_count, PACKETS_EXPECTED + 2));
    end
    else begin
      if (packet_time[11] != 6 || packet_start[11] != 24 || packet_prbs[11] != 8) begin
        fail($sformatf("packet 11 is symbol %0d PRBs %0d to %0d, expected symbol 6 PRBs 24 to 31", packet_time[11],
                       packet_start[11], packet_start[11] + packet_prbs[11] - 1));
      end
      if (packet_time[12] != 7 || packet_start[12] != 0 || packet_prbs[12] != 12) begin
        fail($sformatf("packet 12 is symbol %0d PRBs %0d to %0d, expected symbol 7 PRBs 0 to 11", packet_time[12],
                       packet_start[12], packet_start[12] + packet_prbs[12] - 1));
      end
    end

    if (failures == 0) $display("RACE PASS");
    else $display("RACE FAIL");
    $finish(0);
  end

  // Watchdog
  initial begin
    #100000;
    $display("%0.3f ns: error: watchdog", $realtime);
    $display("RACE FAIL");
    $finish(0);
  end

endmodule
