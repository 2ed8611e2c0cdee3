// Lane testbench

`timescale 1ns/1fs

module fhc_lane_tb;

  localparam int LANE_PORTS = 8;
  localparam int COMMAND_MAX = 32768;
  localparam int RECORD_MAX = 16384;
  localparam int SEGMENT_MAX = 64;
  localparam int ALT_MAX = 128;
  localparam int PACKET_WORDS_MAX = 62;

  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_CFG_WRITE = 8'h03;
  localparam logic [7:0] OP_CFG_READ = 8'h04;
  localparam logic [7:0] OP_RL = 8'h05;
  localparam logic [7:0] OP_TABLE = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_SEGMENT = 8'h09;
  localparam logic [7:0] OP_DFE_PERIOD = 8'h0A;
  localparam logic [7:0] OP_SILENT = 8'h0B;
  localparam logic [7:0] OP_STATS = 8'h0C;
  localparam logic [7:0] OP_MEASURE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0E;
  localparam logic [7:0] OP_CONFIG = 8'h0F;
  localparam logic [7:0] OP_BURST = 8'h10;

  localparam int BURST_BADPORT = 1;
  localparam int BURST_SOS = 2;
  localparam int BURST_SYMBOLS = 3;

  localparam logic [7:0] REC_WORD = 8'h01;
  localparam logic [7:0] REC_SEGMENT = 8'h10;
  localparam logic [7:0] REC_ALT = 8'h11;
  localparam logic [7:0] REC_CHUNK = 8'h12;
  localparam logic [7:0] REC_READ = 8'h20;
  localparam logic [7:0] REC_END = 8'hFF;

  localparam int MODE_EXACT = 0;
  localparam int MODE_PREFIX = 1;
  localparam int MODE_ALT = 2;
  localparam int MODE_FREE = 3;

  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime DFE_RESET_NS = 8.2;

  // Clocks, resets and lane ports
  logic core_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfe_rst_n = 1'b0;
  realtime core_half = 0.47059;
  realtime dfe_half = 1.017253;

  logic dfe_valid = 1'b0;
  logic [63:0] dfe_data = '0;
  logic [3:0] dfe_port = '0;
  logic dfe_sos = 1'b0;
  logic [21:0] dfe_time = '0;
  logic q_valid;
  logic [1:0] q_kind;
  logic [2:0] q_port;
  logic [63:0] q_data;
  logic sec_req;
  logic [2:0] sec_port;
  logic [3:0] sec_symbol;
  logic sec_parity;
  logic sec_rvalid = 1'b0;
  logic [2:0] sec_rport = '0;
  logic sec_rparity = 1'b0;
  logic [63:0] sec_rdata = '0;
  logic [3:0] rl_offset = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .rl_offset   (rl_offset),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case data
  logic [127:0] commands [COMMAND_MAX];
  logic [79:0] records [RECORD_MAX];
  logic [65:0] expected_word [RECORD_MAX];
  logic [8:0] expected_read [RECORD_MAX];
  int segment_mode [SEGMENT_MAX];
  int read_start [SEGMENT_MAX];
  int read_count [SEGMENT_MAX];
  int alt_count [SEGMENT_MAX][LANE_PORTS];
  int alt_start [SEGMENT_MAX][LANE_PORTS][ALT_MAX];
  int alt_length [SEGMENT_MAX][LANE_PORTS][ALT_MAX];
  int alt_chunk [SEGMENT_MAX][LANE_PORTS][ALT_MAX];
  logic alt_lost_last [SEGMENT_MAX][LANE_PORTS][ALT_MAX];
  int chunk_count [SEGMENT_MAX][LANE_PORTS];
  int segment_total = 0;
  logic [63:0] table_row [128];

  // Run state
  string test_name = "";
  int unsigned random_state = 32'h1234_5678;
  int unsigned idle_state = 32'h2545_F491;
  longint core_cycles = 0;
  int segment = 0;
  logic monitor_on = 1'b0;
  logic [7:0] silent = 8'hFF;
  int seen [LANE_PORTS];
  logic [ALT_MAX-1:0] live [LANE_PORTS];
  int position [LANE_PORTS][ALT_MAX];
  int path_lost_last [LANE_PORTS][ALT_MAX];
  int taken [LANE_PORTS];
  int read_position = 0;
  int reset_edges = 0;
  int core_resets_pending = 0;
  int dfe_resets_pending = 0;
  logic cfg_active = 1'b0;

  // Crossing latency in core_clk edges after the FIFO write
  localparam int CROSSING_EDGES_MIN = 4;
  localparam int CROSSING_EDGES_MAX = 5;
  logic crossing_armed = 1'b0;
  longint crossing_write_cycle = 0;
  int crossing_sent = 0;
  int crossing_seen [CROSSING_EDGES_MIN:CROSSING_EDGES_MAX];

  // Long bursts for the status counters
  longint read_total = 0;
  longint burst_read_mark = 0;
  longint burst_sos = 0;

  // Packet structure per port
  int open_words [LANE_PORTS];
  logic [63:0] open_payload [LANE_PORTS][PACKET_WORDS_MAX];
  logic [63:0] descriptor0 [LANE_PORTS];
  logic descriptor1_due = 1'b0;
  logic [2:0] descriptor1_port = '0;
  longint bench_prbs = 0;
  longint stat_packets = 0;
  longint stat_runs = 0;
  longint stat_prbs = 0;
  longint stat_bytes = 0;
  longint total_words = 0;
  longint payload_words = 0;

  // Section-table answers
  int answer_due [8];
  logic [67:0] answer_data [8];
  int answer_count = 0;
  longint last_request = -10;
  int last_due = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, segment %0d, %0.3f ns)", reason, test_name, segment, $realtime);
    $fatal(1, "lane testbench failed");
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Idle values come from their own sequence, so that the answer delays stay as the seed sets them
  function automatic int unsigned next_idle();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_dfe_clock(input realtime phase);
    #(phase);
    forever begin
      #(dfe_half);
      dfe_clk = ~dfe_clk;
    end
  endtask

  // Load the case files
  task automatic load_case();
    int handle;
    int words;
    int reads;
    logic [7:0] tag;
    string command_file;
    string record_file;

    command_file = {"tests/cases/lane/", test_name, "_cmd.hex"};
    record_file = {"tests/cases/lane/", test_name, "_exp.hex"};
    handle = $fopen(command_file, "r");
    if (handle == 0) fail({"cannot open ", command_file});
    $fclose(handle);
    handle = $fopen(record_file, "r");
    if (handle == 0) fail({"cannot open ", record_file});
    $fclose(handle);
    for (int index = 0; index < COMMAND_MAX; index++) commands[index] = '0;
    for (int index = 0; index < RECORD_MAX; index++) records[index] = '0;
    $readmemh(command_file, commands);
    $readmemh(record_file, records);

    // Index segments, alternatives and section reads
    words = 0;
    reads = 0;
    segment_total = 0;
    for (int index = 0; index < RECORD_MAX; index++) begin
      tag = records[index][79:72];
      if (tag == REC_END) begin
        $display("loaded %s: %0d segments, %0d expected words, %0d section reads", test_name, segment_total, words, reads);
        return;
      end
      if (tag == REC_SEGMENT) begin
        if (segment_total == SEGMENT_MAX) fail("too many segments");
        segment_mode[segment_total] = int'(records[index][1:0]);
        read_start[segment_total] = reads;
        read_count[segment_total] = 0;
        for (int port = 0; port < LANE_PORTS; port++) begin
          alt_count[segment_total][port] = 0;
          chunk_count[segment_total][port] = 1;
        end
        segment_total++;
      end
      else if (tag == REC_CHUNK) begin
        int port;
        port = int'(records[index][2:0]);
        if (alt_count[segment_total-1][port] > 0) chunk_count[segment_total-1][port]++;
      end
      else if (tag == REC_ALT) begin
        int port;
        int alt;
        port = int'(records[index][2:0]);
        alt = alt_count[segment_total-1][port];
        if (alt == ALT_MAX) fail("too many alternatives");
        alt_start[segment_total-1][port][alt] = words;
        alt_length[segment_total-1][port][alt] = 0;
        alt_chunk[segment_total-1][port][alt] = chunk_count[segment_total-1][port] - 1;
        alt_lost_last[segment_total-1][port][alt] = records[index][3];
        alt_count[segment_total-1][port] = alt + 1;
      end
      else if (tag == REC_WORD) begin
        int port;
        port = int'(records[index][70:68]);
        expected_word[words] = records[index][65:0];
        words++;
        alt_length[segment_total-1][port][alt_count[segment_total-1][port]-1]++;
      end
      else if (tag == REC_READ) begin
        expected_read[reads] = records[index][8:0];
        reads++;
        read_count[segment_total-1]++;
      end
      else begin
        fail($sformatf("unknown record %h at line %0d of %s", records[index], index, record_file));
      end
    end
    fail({"no end record in ", record_file});
  endtask

  // Segment bookkeeping
  task automatic open_segment();
    for (int port = 0; port < LANE_PORTS; port++) begin
      seen[port] = 0;
      taken[port] = 0;
      live[port] = '0;
      if (segment < segment_total) begin
        for (int alt = 0; alt < alt_count[segment][port]; alt++) begin
          if (alt_chunk[segment][port][alt] == 0) enter(port, alt, 0);
        end
        if (alt_count[segment][port] == 0) begin
          live[port][0] = 1'b1;
          position[port][0] = 0;
        end
        follow_chunks(port);
      end
    end
    read_position = 0;
  endtask

  function automatic int alternative_length(input int port, input int alt);
    if (alt_count[segment][port] == 0) return 0;
    return alt_length[segment][port][alt];
  endfunction

  function automatic logic [65:0] alternative_word(input int port, input int alt, input int index);
    return expected_word[alt_start[segment][port][alt] + index];
  endfunction

  function automatic logic alternative_done(input int port, input int alt);
    return position[port][alt] == alternative_length(port, alt);
  endfunction

  function automatic logic last_chunk(input int port, input int alt);
    if (alt_count[segment][port] == 0) return 1'b1;
    return alt_chunk[segment][port][alt] == chunk_count[segment][port] - 1;
  endfunction

  // Start an alternative, keeping the most lost last PRBs of the paths that reach it
  task automatic enter(input int port, input int alt, input int lost_last);
    if (live[port][alt] && position[port][alt] != 0) fail($sformatf("port %0d alternative %0d entered twice", port, alt));
    lost_last += int'(alt_lost_last[segment][port][alt]);
    if (!live[port][alt] || lost_last > path_lost_last[port][alt]) path_lost_last[port][alt] = lost_last;
    live[port][alt] = 1'b1;
    position[port][alt] = 0;
  endtask

  // A finished alternative lets the next chunk begin
  task automatic follow_chunks(input int port);
    for (int alt = 0; alt < alt_count[segment][port]; alt++) begin
      if (live[port][alt] && alternative_done(port, alt) && !last_chunk(port, alt)) begin
        for (int next = alt + 1; next < alt_count[segment][port]; next++) begin
          if (alt_chunk[segment][port][next] == alt_chunk[segment][port][alt] + 1) enter(port, next, path_lost_last[port][alt]);
        end
      end
    end
  endtask

  function automatic logic port_complete(input int port);
    for (int alt = 0; alt < ALT_MAX; alt++) begin
      if (live[port][alt] && alternative_done(port, alt) && last_chunk(port, alt)) begin
        taken[port] = path_lost_last[port][alt];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic all_complete();
    for (int port = 0; port < LANE_PORTS; port++) begin
      if (!port_complete(port)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Decode a word for the log
  function automatic string describe(input logic [1:0] kind, input logic [63:0] data);
    if (kind == 2'd1) begin
      return $sformatf("descriptor word 0 %h (port %0d time %h section %h start PRB %0d runs %0d bytes %0d)", data, data[2:0],
                       data[24:3], data[36:25], data[46:37], data[49:47], data[58:50]);
    end
    if (kind == 2'd2) begin
      return $sformatf("descriptor word 1 %h (runs %0d/%0d %0d/%0d %0d/%0d %0d/%0d as width/PRBs)", data, data[8:5], data[4:0],
                       data[17:14], data[13:9], data[26:23], data[22:18], data[35:32], data[31:27]);
    end
    return $sformatf("kind %0d word %h", kind, data);
  endfunction

  // Compare a q_ word with the expected streams
  task automatic compare_word(input int port, input logic [1:0] kind, input logic [63:0] data);
    logic [ALT_MAX-1:0] previous_live;
    int first;
    int mode;

    if (segment >= segment_total) begin
      fail($sformatf("port %0d word after the last segment: kind %0d data %h", port, kind, data));
    end
    mode = segment_mode[segment];
    if (mode == MODE_FREE) return;
    previous_live = live[port];
    first = -1;
    for (int alt = 0; alt < ALT_MAX; alt++) begin
      if (live[port][alt]) begin
        if (first < 0 && !alternative_done(port, alt)) first = alt;
        if (alternative_done(port, alt) || alternative_word(port, alt, position[port][alt]) != {kind, data}) begin
          live[port][alt] = 1'b0;
        end
        else begin
          position[port][alt]++;
        end
      end
    end
    if (live[port] == '0) begin
      if (first < 0) begin
        fail($sformatf("port %0d word %0d: expected no more words, seen %s", port, seen[port], describe(kind, data)));
      end
      fail($sformatf("port %0d word %0d: expected %s, seen %s (%0d alternatives left)", port, seen[port],
                     describe(alternative_word(port, first, position[port][first])[65:64],
                              alternative_word(port, first, position[port][first])[63:0]),
                     describe(kind, data), $countones(previous_live)));
    end
    follow_chunks(port);
    seen[port]++;
  endtask

  // Check the structure of every packet
  task automatic check_descriptor(input int port, input logic [63:0] word0, input logic [63:0] word1);
    int runs;
    int bytes;
    int count;
    int total;
    int width;
    int offset;
    int start;
    int previous_width;
    logic [7:0] value;

    runs = int'(word0[49:47]);
    bytes = int'(word0[58:50]);
    start = int'(word0[46:37]);
    if (word0[2:0] != port[2:0]) fail($sformatf("port %0d descriptor names port %0d", port, word0[2:0]));
    if (word0[63:59] != '0) fail($sformatf("port %0d descriptor word 0 bits 63:59 not zero: %h", port, word0));
    if (word1[63:36] != '0) fail($sformatf("port %0d descriptor word 1 bits 63:36 not zero: %h", port, word1));
    if (runs < 1 || runs > 4) fail($sformatf("port %0d descriptor with %0d runs", port, runs));
    if (bytes == 0 || (bytes + 7) / 8 != open_words[port]) begin
      fail($sformatf("port %0d descriptor gives %0d payload bytes after %0d payload words", port, bytes, open_words[port]));
    end

    // Walk the runs and the udCompParam byte of each PRB
    total = 0;
    offset = 0;
    previous_width = 0;
    for (int run = 0; run < 4; run++) begin
      width = int'(word1[9*run+5 +: 4]);
      count = int'(word1[9*run +: 5]);
      if (run >= runs) begin
        if (word1[9*run +: 9] != '0) fail($sformatf("port %0d unused run %0d not zero: %h", port, run, word1));
        continue;
      end
      if (width == 0) width = 16;
      if (count == 0) fail($sformatf("port %0d run %0d has no PRB", port, run));
      if (width == previous_width) fail($sformatf("port %0d runs %0d and %0d share iqWidth %0d", port, run - 1, run, width));
      previous_width = width;
      for (int prb = 0; prb < count; prb++) begin
        if (offset >= 8 * open_words[port]) fail($sformatf("port %0d runs reach past the payload", port));
        value = open_payload[port][offset / 8][8*(offset % 8) +: 8];
        if (value[7:4] != 4'h0) fail($sformatf("port %0d udCompParam %h at byte %0d", port, value, offset));
        offset += 1 + 3 * width;
      end
      total += count;
    end
    if (offset != bytes) fail($sformatf("port %0d runs give %0d bytes, descriptor %0d", port, offset, bytes));
    if (total > 16) fail($sformatf("port %0d packet of %0d PRBs", port, total));
    if (start + total > 273) fail($sformatf("port %0d packet from PRB %0d with %0d PRBs", port, start, total));

    // Padding of the last payload word
    for (int index = bytes; index < 8 * open_words[port]; index++) begin
      if (open_payload[port][index / 8][8*(index % 8) +: 8] != 8'h00) begin
        fail($sformatf("port %0d padding byte %0d not zero", port, index));
      end
    end

    bench_prbs += longint'(total);
    stat_packets++;
    stat_runs += longint'(runs);
    stat_prbs += longint'(total);
    stat_bytes += longint'(bytes);
  endtask

  task automatic take_word(input int port, input logic [1:0] kind, input logic [63:0] data);
    total_words++;
    if (silent[port]) fail($sformatf("word for disabled port %0d: %s", port, describe(kind, data)));
    if (descriptor1_due && !(kind == 2'd2 && port[2:0] == descriptor1_port)) begin
      fail($sformatf("descriptor word 1 of port %0d missing, seen port %0d kind %0d", descriptor1_port, port, kind));
    end
    case (kind)
      2'd0: begin
        if (open_words[port] == PACKET_WORDS_MAX) fail($sformatf("port %0d packet longer than %0d words", port, PACKET_WORDS_MAX));
        open_payload[port][open_words[port]] = data;
        open_words[port]++;
        payload_words++;
      end
      2'd1: begin
        if (open_words[port] == 0) fail($sformatf("port %0d descriptor without payload", port));
        descriptor0[port] = data;
        descriptor1_due = 1'b1;
        descriptor1_port = port[2:0];
      end
      2'd2: begin
        if (!descriptor1_due) fail($sformatf("port %0d descriptor word 1 without word 0", port));
        descriptor1_due = 1'b0;
        check_descriptor(port, descriptor0[port], data);
        open_words[port] = 0;
      end
      default: fail($sformatf("q_kind 3 on port %0d", port));
    endcase
    compare_word(port, kind, data);
  endtask

  function automatic void clear_packets();
    for (int port = 0; port < LANE_PORTS; port++) open_words[port] = 0;
    descriptor1_due = 1'b0;
    bench_prbs = 0;
  endfunction

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Sample outputs and drive inputs mid-cycle to stay clear of edge races
  always @(negedge core_clk) begin
    sec_rvalid = 1'b0;
    if (answer_count > 0 && answer_due[0] == int'(core_cycles)) begin
      sec_rvalid = 1'b1;
      {sec_rport, sec_rparity, sec_rdata} = answer_data[0];
      for (int index = 1; index < answer_count; index++) begin
        answer_due[index-1] = answer_due[index];
        answer_data[index-1] = answer_data[index];
      end
      answer_count--;
    end
    else begin
      // Fill the answer bus with noise between answers, which the lane must ignore
      {sec_rport, sec_rparity} = 4'(next_idle());
      sec_rdata = {next_idle(), next_idle()};
    end
    if (monitor_on) begin
      if (q_valid) begin
        take_word(int'(q_port), q_kind, q_data);
      end
      else if (descriptor1_due) begin
        fail($sformatf("descriptor word 1 of port %0d missing", descriptor1_port));
      end
      if (cfg_ack && !cfg_active) fail("cfg_ack without a request");

      // Outputs may still show the cycle in which a core reset arrived
      if (!core_rst_n) begin
        reset_edges++;
        if (reset_edges == 1) begin
          clear_packets();
          silent = 8'hFF;
          answer_count = 0;
        end
        if (reset_edges > 1 && (q_valid || sec_req || cfg_ack)) begin
          fail($sformatf("output active in core reset: q_valid %b sec_req %b cfg_ack %b", q_valid, sec_req, cfg_ack));
        end
      end
      else begin
        reset_edges = 0;
      end

      if (sec_req && reset_edges < 2) begin
        int due;
        if (core_cycles - last_request < 2) fail("section reads less than two cycles apart");
        last_request = core_cycles;
        due = int'(core_cycles) + 3 + int'(next_random() % 3);
        if (due <= last_due) due = last_due + 1;
        if (due > int'(core_cycles) + 5) fail("section answers cannot keep order");
        if (answer_count == 8) fail("more than eight section reads outstanding");
        last_due = due;
        answer_due[answer_count] = due;
        answer_data[answer_count] = {sec_port, sec_parity, table_row[{sec_port, sec_symbol}]};
        answer_count++;
        read_total++;
        check_read(int'(sec_port), int'(sec_symbol));
      end

      // The start of symbol crosses in two or three core_clk edges and takes two more to reach sec_req
      if (crossing_armed) begin
        longint edges;
        edges = core_cycles - crossing_write_cycle;
        if (sec_req) begin
          if (edges < CROSSING_EDGES_MIN || edges > CROSSING_EDGES_MAX) begin
            fail($sformatf("sec_req %0d core_clk edges after the FIFO write of a start of symbol, expected %0d to %0d",
                           edges, CROSSING_EDGES_MIN, CROSSING_EDGES_MAX));
          end
          crossing_seen[int'(edges)]++;
          crossing_armed = 1'b0;
        end
        else if (edges >= CROSSING_EDGES_MAX) begin
          fail($sformatf("no sec_req %0d core_clk edges after the FIFO write of a start of symbol", edges));
        end
      end
    end
  end

  // Time a start of symbol from its FIFO write, the dfe_clk edge after the sampling one
  task automatic watch_crossing();
    if (crossing_armed) fail("a crossing measurement is still open");
    crossing_sent++;
    @(posedge dfe_clk);
    @(posedge dfe_clk);
    crossing_write_cycle = core_cycles;
    crossing_armed = 1'b1;
  endtask

  task automatic check_read(input int port, input int symbol);
    logic [8:0] entry;
    if (segment >= segment_total || segment_mode[segment] != MODE_EXACT) return;
    while (read_position < read_count[segment]) begin
      entry = expected_read[read_start[segment] + read_position];
      read_position++;
      if (int'(entry[6:4]) == port && int'(entry[3:0]) == symbol) return;
      if (!entry[8]) begin
        fail($sformatf("section read of port %0d symbol %0d, expected port %0d symbol %0d", port, symbol, entry[6:4], entry[3:0]));
      end
    end
    fail($sformatf("unexpected section read of port %0d symbol %0d", port, symbol));
  endtask

  // Register access: ack exactly two cycles after the request, read data held
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    cfg_active = 1'b1;
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 1'b0;
    if (cfg_ack) fail($sformatf("cfg_ack one cycle after the request to word %0d", address));
    @(negedge core_clk);
    if (!cfg_ack) fail($sformatf("no cfg_ack two cycles after the request to word %0d", address));
    read_data = cfg_rdata;
    @(negedge core_clk);
    if (cfg_ack) fail($sformatf("cfg_ack longer than one cycle at word %0d", address));
    if (cfg_rdata != read_data) fail($sformatf("cfg_rdata of word %0d not held: %h then %h", address, read_data, cfg_rdata));
    if (write && read_data != '0) fail($sformatf("cfg_rdata %h after a write to word %0d", read_data, address));
    cfg_active = 1'b0;
    if (write && address[7:2] < 6'd8 && address[1:0] == 2'd2) begin
      silent[address[4:2]] = silent[address[4:2]] & !data[0];
    end
  endtask

  // Resets
  task automatic pulse_core_reset(input realtime delay, input realtime length);
    core_resets_pending++;
    #(delay);
    core_rst_n = 1'b0;
    $display("%0.3f ns: core reset for %0.1f ns", $realtime, length);
    #(length);
    core_rst_n = 1'b1;
    core_resets_pending--;
  endtask

  task automatic pulse_dfe_reset(input realtime delay, input realtime length);
    dfe_resets_pending++;
    #(delay);
    dfe_rst_n = 1'b0;
    $display("%0.3f ns: DFE reset for %0.1f ns", $realtime, length);
    #(length);
    dfe_rst_n = 1'b1;
    dfe_resets_pending--;
  endtask

  // Segment end: wait for the expected words, then for quiet
  task automatic close_segment(input int timeout, input int quiet, input int lost_last_least);
    int mode;
    int waited;
    int lost_last;

    mode = segment_mode[segment];
    waited = 0;
    if (mode == MODE_EXACT || mode == MODE_ALT) begin
      while (!all_complete() && waited < timeout) begin
        @(posedge core_clk);
        waited++;
      end
    end
    repeat (quiet) @(posedge core_clk);
    if (mode == MODE_EXACT || mode == MODE_ALT) begin
      for (int port = 0; port < LANE_PORTS; port++) begin
        if (!port_complete(port)) begin
          int first;
          first = 0;
          while (first < ALT_MAX - 1 && !live[port][first]) first++;
          fail($sformatf("port %0d stopped after %0d words, next %s", port, seen[port],
                         describe(alternative_word(port, first, position[port][first])[65:64],
                                  alternative_word(port, first, position[port][first])[63:0])));
        end
      end
    end

    // Alternatives that drop the last PRB of a section, as the case demands
    lost_last = 0;
    for (int port = 0; port < LANE_PORTS; port++) lost_last += taken[port];
    if (lost_last < lost_last_least) begin
      fail($sformatf("the last PRB of %0d sections was lost, the case needs at least %0d", lost_last, lost_last_least));
    end
    if (mode == MODE_EXACT) begin
      for (int index = read_position; index < read_count[segment]; index++) begin
        logic [8:0] entry;
        entry = expected_read[read_start[segment] + index];
        if (!entry[8]) fail($sformatf("section read of port %0d symbol %0d missing", entry[6:4], entry[3:0]));
      end
    end
    $display("%0.1f ns: segment %0d (%s) passed, words per port %0d %0d %0d %0d %0d %0d %0d %0d%s", $realtime, segment,
             mode == MODE_EXACT ? "exact" : mode == MODE_PREFIX ? "prefix" : mode == MODE_ALT ? "alternatives" : "free",
             seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7], matched_alternatives());
    if (lost_last_least > 0) $display("%0.1f ns: the last PRB of %0d sections was lost to an empty pool", $realtime, lost_last);
    segment++;
    open_segment();
  endtask

  // Alternatives taken, for the log
  function automatic string matched_alternatives();
    string text;
    text = "";
    if (segment_mode[segment] != MODE_ALT) return text;
    for (int port = 0; port < LANE_PORTS; port++) begin
      if (chunk_count[segment][port] > 1) begin
        text = {text, $sformatf(", port %0d through %0d chunks of %0d alternatives", port, chunk_count[segment][port],
                                alt_count[segment][port])};
      end
      else if (alt_count[segment][port] > 1) begin
        for (int alt = 0; alt < alt_count[segment][port]; alt++) begin
          if (live[port][alt] && alternative_done(port, alt)) begin
            text = {text, $sformatf(", port %0d took %0d of %0d", port, alt, alt_count[segment][port])};
            break;
          end
        end
      end
    end
    return text;
  endfunction

  // Throughput over a window of core cycles
  longint measure_cycles = 0;
  longint measure_words = 0;

  task automatic measure(input logic start, input int width);
    longint cycles;
    longint words;
    longint res_per_kcycle;
    if (start) begin
      measure_cycles = core_cycles;
      measure_words = payload_words;
      return;
    end
    cycles = core_cycles - measure_cycles;
    words = payload_words - measure_words;
    res_per_kcycle = (words * 8 * 12 * 1000) / ((1 + 3 * width) * cycles);
    $display("%0.1f ns: %0d payload words in %0d core cycles at iqWidth %0d", $realtime, words, cycles, width);
    $display("FIGURE lane_re_per_kcycle %0d", res_per_kcycle);
  endtask

  // Run the command stream
  logic bus_driven = 1'b0;

  task automatic release_bus();
    if (bus_driven) begin
      @(negedge dfe_clk);
      dfe_valid = 1'b0;
      dfe_sos = 1'b0;
      bus_driven = 1'b0;
    end
  endtask

  // Drive one word of a burst
  task automatic burst_word(input int port, input logic sos, input logic [21:0] time_value, input logic [63:0] data);
    @(negedge dfe_clk);
    dfe_valid = 1'b1;
    dfe_port = 4'(port);
    dfe_sos = sos;
    dfe_time = time_value;
    dfe_data = data;
    bus_driven = 1'b1;
  endtask

  // REs of equal energy, so that every PRB of a burst gets one width
  function automatic logic [63:0] burst_data(input logic [15:0] amplitude);
    logic [63:0] data;
    logic [3:0] signs;
    signs = 4'(next_idle());
    for (int value = 0; value < 4; value++) begin
      data[16*value +: 16] = signs[value] ? -amplitude : amplitude;
    end
    return data;
  endfunction

  // Long bursts built here rather than read from the case, which would take a line a word
  task automatic burst(input int kind, input logic [111:0] fields);
    int count;
    count = int'(fields[31:0]);
    case (kind)
      BURST_BADPORT: begin
        $display("%0.1f ns: burst of %0d words with bad ports", $realtime, count);
        for (int index = 0; index < count; index++) begin
          burst_word(8 + index % 8, index % 3 == 0, 22'(index), {next_idle(), next_idle()});
        end
      end
      BURST_SOS: begin
        $display("%0.1f ns: burst of %0d starts of symbol on port %0d", $realtime, count, fields[34:32]);
        burst_read_mark = read_total;
        burst_sos = longint'(count);
        for (int index = 0; index < count; index++) begin
          burst_word(int'(fields[34:32]), 1'b1, 22'(index), {next_idle(), next_idle()});
        end
      end
      BURST_SYMBOLS: begin
        logic [7:0] ports;
        int prbs;
        ports = fields[39:32];
        prbs = int'(fields[47:40]);
        $display("%0.1f ns: burst of %0d symbols of %0d PRBs on ports %b", $realtime, count, prbs, ports);
        for (int symbol = 0; symbol < count; symbol++) begin
          for (int index = 0; index < 6 * prbs; index++) begin
            for (int port = 0; port < LANE_PORTS; port++) begin
              if (ports[port]) burst_word(port, index == 0, 22'(symbol), burst_data(fields[63:48]));
            end
          end
        end
      end
      default: fail($sformatf("unknown burst kind %0d", kind));
    endcase
    release_bus();
  endtask

  task automatic execute();
    logic [127:0] command;
    logic [31:0] read_data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    longint stats_packets;
    longint stats_runs;
    longint stats_prbs;
    longint stats_bytes;

    for (int index = 1; index < COMMAND_MAX; index++) begin
      command = commands[index];
      case (command[127:120])
        OP_WORD: begin
          @(negedge dfe_clk);
          dfe_valid = 1'b1;
          dfe_port = command[90:87];
          dfe_sos = command[86];
          dfe_time = command[85:64];
          dfe_data = command[63:0];
          bus_driven = 1'b1;
          if (command[91]) begin
            fork
              watch_crossing();
            join_none
          end
        end
        OP_IDLE: begin
          if (bus_driven) begin
            release_bus();
            repeat (int'(command[31:0]) - 1) @(negedge dfe_clk);
          end
          else begin
            repeat (int'(command[31:0])) @(negedge dfe_clk);
          end
        end
        OP_WAIT: begin
          release_bus();
          repeat (int'(command[31:0])) @(posedge core_clk);
        end
        OP_CFG_WRITE: begin
          release_bus();
          cfg_access(1'b1, command[71:64], command[31:0], read_data);
        end
        OP_CFG_READ: begin
          release_bus();
          cfg_access(1'b0, command[103:96], 32'h0, read_data);
          mask = command[95:64];
          expect_value = command[104] ? bench_prbs[31:0] : command[31:0];
          if (command[104]) mask = 32'hFFFF_FFFF;

          // A start of symbol that raised no section read found both entries busy
          if (command[106]) begin
            expect_value = command[31:0] + 32'(burst_sos - (read_total - burst_read_mark));
            $display("%0.1f ns: %0d starts of symbol in the burst, %0d section reads", $realtime, burst_sos,
                     read_total - burst_read_mark);
          end
          if (command[107]) begin
            $display("%0.1f ns: lane word %0d reads %0d", $realtime, command[103:96], read_data);
            if (read_data[31:16] == '0) fail($sformatf("lane word %0d reads %0d, below the upper half", command[103:96], read_data));
          end
          if (command[105]) begin
            $display("%0.1f ns: lane word %0d reads %0d, at most %0d", $realtime, command[103:96], read_data, expect_value);
            if (read_data > expect_value) fail($sformatf("lane word %0d reads %0d, expected at most %0d", command[103:96], read_data, expect_value));
          end
          else if ((read_data & mask) != (expect_value & mask)) begin
            fail($sformatf("lane word %0d reads %h, expected %h (mask %h)", command[103:96], read_data, expect_value, mask));
          end
        end
        OP_RL: begin
          @(negedge core_clk);
          rl_offset = command[3:0];
        end
        OP_TABLE: begin
          table_row[command[70:64]] = command[63:0];
        end
        OP_RESET: begin
          realtime delay;
          if (!command[98]) begin
            // Keep the bus running so that the reset lands in mid-traffic
            delay = real'(command[95:64]) / 1000.0;
          end
          else begin
            release_bus();
            delay = real'(command[95:64]) / 1000.0;
          end
          if (command[96]) begin
            fork
              begin
                automatic realtime core_delay = delay;
                automatic realtime core_length = real'(command[63:32]) / 1000.0;
                pulse_core_reset(core_delay, core_length);
              end
            join_none
          end
          if (command[97]) begin
            fork
              begin
                automatic realtime dfe_delay = delay;
                automatic realtime dfe_length = real'(command[31:0]) / 1000.0;
                pulse_dfe_reset(dfe_delay, dfe_length);
              end
            join_none
          end
          if (command[98]) begin
            #0;
            wait (core_resets_pending == 0 && dfe_resets_pending == 0);
            if (command[103]) repeat (int'(command[111:104])) @(posedge core_clk);
            else repeat (int'(command[111:104])) @(posedge dfe_clk);
          end
        end
        OP_SEGMENT: begin
          release_bus();
          close_segment(int'(command[31:0]), int'(command[63:32]), int'(command[95:64]));
        end
        OP_DFE_PERIOD: begin
          dfe_half = real'(command[31:0]) / 2.0e6;
        end
        OP_SILENT: begin
          silent = command[7:0];
        end
        OP_STATS: begin
          release_bus();
          stats_packets = longint'(command[119:90]);
          stats_runs = longint'(command[89:60]);
          stats_prbs = longint'(command[59:30]);
          stats_bytes = longint'(command[29:0]);
          $display("%0.1f ns: %0d packets, %0.3f runs per packet, %0.3f payload bits per RE (model %0d packets, %0.3f, %0.3f)",
                   $realtime, stat_packets, real'(stat_runs) / real'(stat_packets), 8.0 * real'(stat_bytes) / (12.0 * real'(stat_prbs)),
                   stats_packets, real'(stats_runs) / real'(stats_packets), 8.0 * real'(stats_bytes) / (12.0 * real'(stats_prbs)));
          if (stat_packets != stats_packets || stat_runs != stats_runs || stat_prbs != stats_prbs || stat_bytes != stats_bytes) begin
            fail($sformatf("packets %0d runs %0d PRBs %0d bytes %0d, model %0d %0d %0d %0d", stat_packets, stat_runs,
                           stat_prbs, stat_bytes, stats_packets, stats_runs, stats_prbs, stats_bytes));
          end
          stat_packets = 0;
          stat_runs = 0;
          stat_prbs = 0;
          stat_bytes = 0;
        end
        OP_BURST: begin
          burst(int'(command[119:112]), command[111:0]);
        end
        OP_MEASURE: begin
          measure(command[0], int'(command[8:4]));
        end
        OP_END: begin
          release_bus();
          repeat (1000) @(posedge core_clk);
          if (segment != segment_total) fail($sformatf("%0d of %0d segments checked", segment, segment_total));
          return;
        end
        default: fail($sformatf("unknown command %h at line %0d", command, index));
      endcase
    end
    fail("no end command");
  endtask

  // Main sequence
  initial begin
    int seed;
    realtime period_ns;
    realtime phase;
    longint watchdog_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $fatal(1, "no test");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    idle_state = 32'h2545_F491 ^ seed;
    void'(next_random());
    period_ns = 0.94118;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    load_case();

    // Clock periods: the case may fix core_clk, else +period_ns
    if (commands[0][127:120] != OP_CONFIG) fail("case has no configuration command");
    if (commands[0][95:32] != '0) period_ns = real'(commands[0][95:32]) / 1.0e6;
    watchdog_ns = longint'(commands[0][31:0]);
    core_half = period_ns / 2.0;
    dfe_half = 2.034506 / 2.0;
    phase = real'(next_random() % 2000) / 1000.0;
    $display("test %s seed %0d: core_clk %0.6f ns, dfe_clk %0.6f ns, dfe phase %0.3f ns, test_mode %b", test_name, seed,
             period_ns, 2.0 * dfe_half, phase, test_mode);
    for (int port = 0; port < LANE_PORTS; port++) open_words[port] = 0;
    for (int index = 0; index < 128; index++) table_row[index] = '0;
    segment = 0;
    open_segment();

    fork
      run_core_clock();
      run_dfe_clock(phase);
    join_none

    // Both resets from power-up at their minimum lengths
    fork
      begin
        #(watchdog_ns * 1.0);
        fail("watchdog");
      end
    join_none
    fork
      begin
        #(DFE_RESET_NS);
        dfe_rst_n = 1'b1;
      end
    join_none
    repeat (2) @(posedge core_clk);
    monitor_on = 1'b1;
    #(CORE_RESET_NS - 2.0 * period_ns);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    execute();
    if (crossing_armed) fail("the last crossing measurement did not end");
    $display("test %s: %0d starts of symbol timed across the crossing, %0d at %0d and %0d at %0d core_clk edges after the FIFO write",
             test_name, crossing_sent, crossing_seen[CROSSING_EDGES_MIN], CROSSING_EDGES_MIN,
             crossing_seen[CROSSING_EDGES_MAX], CROSSING_EDGES_MAX);
    $display("test %s: %0d q_ words, %0d segments", test_name, total_words, segment);
    $display("BENCH PASS");
    $finish;
  end

endmodule
