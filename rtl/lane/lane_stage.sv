// PRB staging

module lane_stage #(
  parameter int LANE_PORTS = 8,
  parameter int PORT_BITS  = $clog2(LANE_PORTS)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_close,
  input  logic [PORT_BITS-1:0]    in_port,
  input  logic                    in_parity,
  input  logic [8:0]              in_prb,
  input  logic [3:0]              in_re,
  input  logic                    in_sos,
  input  logic                    in_keep,
  input  logic                    in_last,
  input  logic                    in_empty,
  input  logic [31:0]             in_iq,
  input  logic [31:0]             in_energy,
  input  logic [14:0]             in_peak,

  input  logic [PORT_BITS-1:0]    check_port,
  input  logic                    check_parity,
  output logic [11:0]             check_remask,
  output logic [8:0]              check_start,
  output logic [8:0]              check_last,
  output logic                    check_empty,

  input  logic                    claim_valid,
  input  logic [PORT_BITS-1:0]    claim_port,
  input  logic                    claim_parity,
  input  logic [21:0]             claim_time,

  input  logic                    answer_valid,
  input  logic [2:0]              answer_port,
  input  logic                    answer_parity,
  input  logic [42:0]             answer_row,

  output logic [2*LANE_PORTS-1:0] entry_busy,

  output logic                    tok_valid,
  input  logic                    tok_ready,
  output logic                    tok_marker,
  output logic [2:0]              tok_port,
  output logic                    tok_parity,
  output logic [4:0]              tok_buf,
  output logic [8:0]              tok_prb,
  output logic [34:0]             tok_energy,
  output logic [14:0]             tok_peak,
  output logic                    tok_last,

  input  logic [4:0]              pool_rd_next_buf,
  input  logic [3:0]              pool_rd_next_re,
  output logic [31:0]             pool_rd_data,
  input  logic                    pool_free,
  input  logic [4:0]              pool_free_buf,

  input  logic [2:0]              ent_port,
  input  logic                    ent_parity,
  output logic [11:0]             ent_section_id,
  output logic [21:0]             ent_time,

  input  logic                    rel_valid,
  input  logic [2:0]              rel_port,
  input  logic                    rel_parity
);

  localparam int ENTRIES = 2 * LANE_PORTS;
  localparam int BUFFERS = 2 * LANE_PORTS + 2;
  // Every PRB token holds a buffer and every entry has at most one marker queued.
  localparam int QUEUE_DEPTH = BUFFERS + ENTRIES;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = PORT_BITS + 1;
  localparam logic [9:0] LAST_PRB = 10'd272;

  // Section entries

  logic [ENTRIES-1:0]        busy;
  logic [ENTRIES-1:0][11:0]  entry_remask;
  logic [ENTRIES-1:0][11:0]  entry_section_id;
  logic [ENTRIES-1:0][8:0]   entry_start;
  logic [ENTRIES-1:0][8:0]   entry_last;
  logic [ENTRIES-1:0]        entry_empty;
  logic [ENTRIES-1:0][21:0]  entry_time;

  // Decode the row
  logic [9:0]  row_start;
  logic [8:0]  row_count;
  logic [10:0] row_end;
  logic        row_empty;
  logic [8:0]  row_last;

  assign row_start = answer_row[33:24];
  assign row_count = answer_row[42:34];
  assign row_end = {1'b0, row_start} + {2'b0, row_count} - 11'd1;
  assign row_empty = (row_count == 9'd0) | (row_start > LAST_PRB);
  assign row_last = (row_end > {1'b0, LAST_PRB}) ? LAST_PRB[8:0] : row_end[8:0];

  logic [ENTRY_BITS-1:0] answer_entry;
  logic [ENTRY_BITS-1:0] claim_entry;

  assign answer_entry = {PORT_BITS'(answer_port), answer_parity};
  assign claim_entry = {claim_port, claim_parity};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic row_clk;
    logic time_clk;

    fhc_clkgate u_row_gate (
      .clk     (core_clk),
      .en      (answer_valid & (answer_entry == entry[ENTRY_BITS-1:0])),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    fhc_clkgate u_time_gate (
      .clk     (core_clk),
      .en      (claim_valid & (claim_entry == entry[ENTRY_BITS-1:0])),
      .test_en (scan_en),
      .gclk    (time_clk)
    );

    logic [11:0] remask;
    logic [11:0] section_id;
    logic [8:0]  start;
    logic [8:0]  last;
    logic        empty;
    logic [21:0] symbol_time;

    always_ff @(posedge row_clk) begin
      remask <= answer_row[11:0];
      section_id <= answer_row[23:12];
      start <= row_start[8:0];
      last <= row_last;
      empty <= row_empty;
    end

    always_ff @(posedge time_clk) begin
      symbol_time <= claim_time;
    end

    assign entry_remask[entry] = remask;
    assign entry_section_id[entry] = section_id;
    assign entry_start[entry] = start;
    assign entry_last[entry] = last;
    assign entry_empty[entry] = empty;
    assign entry_time[entry] = symbol_time;
  end

  // Read ports
  logic [ENTRY_BITS-1:0] check_entry;
  logic [ENTRY_BITS-1:0] packer_entry;

  assign check_entry = {check_port, check_parity};
  assign check_remask = entry_remask[check_entry];
  assign check_start = entry_start[check_entry];
  assign check_last = entry_last[check_entry];
  assign check_empty = entry_empty[check_entry];

  assign packer_entry = {PORT_BITS'(ent_port), ent_parity};
  assign ent_section_id = entry_section_id[packer_entry];
  assign ent_time = entry_time[packer_entry];

  // Free buffers

  logic [BUFFERS-1:0] free_map;
  logic [BUFFERS-1:0] candidate;
  logic [4:0]         candidate_index;
  logic               candidate_valid;
  logic               allocate;
  logic [BUFFERS-1:0] freed_by_bfp;
  logic [BUFFERS-1:0] freed_by_close;

  // Find the lowest free buffer with and without the one taken now
  logic [BUFFERS-1:0] free_all;
  logic [BUFFERS-1:0] free_rest;
  logic [BUFFERS-1:0] lowest_all;
  logic [BUFFERS-1:0] lowest_rest;
  logic [4:0]         lowest_all_index;
  logic [4:0]         lowest_rest_index;

  assign free_all = free_map | freed_by_bfp | freed_by_close;
  assign free_rest = free_all & ~candidate;

  always_comb begin
    lowest_all = '0;
    lowest_rest = '0;
    lowest_all_index = '0;
    lowest_rest_index = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (free_all[b]) begin
        lowest_all = BUFFERS'(1) << b;
        lowest_all_index = 5'(b);
      end
      if (free_rest[b]) begin
        lowest_rest = BUFFERS'(1) << b;
        lowest_rest_index = 5'(b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      candidate <= BUFFERS'(1);
      candidate_index <= '0;
      candidate_valid <= 1'b1;
      freed_by_bfp <= '0;
    end
    else begin
      free_map <= allocate ? free_rest : free_all;
      candidate <= allocate ? lowest_rest : lowest_all;
      candidate_index <= allocate ? lowest_rest_index : lowest_all_index;
      candidate_valid <= allocate ? |free_rest : |free_all;
      freed_by_bfp <= pool_free ? (BUFFERS'(1) << pool_free_buf) : '0;
    end
  end

  // Port contexts and the RE step

  logic [LANE_PORTS-1:0] has_buffer;
  logic [4:0]            port_buffer [LANE_PORTS];
  logic [LANE_PORTS-1:0] open_even;
  logic [LANE_PORTS-1:0] open_odd;

  logic       port_has_buffer;
  logic [4:0] port_buffer_now;
  logic       port_open;
  logic       port_open_parity;

  assign port_has_buffer = has_buffer[in_port];
  assign port_buffer_now = port_buffer[in_port];
  assign port_open = open_even[in_port] | open_odd[in_port];
  assign port_open_parity = open_odd[in_port];

  // Close the open section on a start of symbol or a close item
  logic closing;
  logic close_marker;
  logic close_free;
  logic kept_buffer;

  assign closing = in_valid & (in_close | in_sos);
  assign close_marker = closing & port_open;
  assign close_free = closing & port_has_buffer;
  assign kept_buffer = port_has_buffer & ~closing;

  // Place the RE
  logic       re_step;
  logic       first_re;
  logic       final_re;
  logic       need_buffer;
  logic       have_buffer;
  logic [4:0] write_buffer;
  logic       complete;
  logic       lost_last;
  logic       section_done;
  logic       empty_release;

  assign re_step = in_valid & ~in_close & in_keep;
  assign first_re = in_re == 4'd0;
  assign final_re = in_re == 4'd11;
  assign need_buffer = re_step & first_re & ~kept_buffer;
  assign allocate = need_buffer & candidate_valid;
  assign have_buffer = re_step & (kept_buffer | allocate);
  assign write_buffer = need_buffer ? candidate_index : port_buffer_now;
  assign complete = have_buffer & final_re;
  assign lost_last = re_step & ~have_buffer & final_re & in_last;
  assign section_done = re_step & final_re & in_last;
  assign empty_release = in_valid & in_sos & in_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      has_buffer <= '0;
      open_even <= '0;
      open_odd <= '0;
      freed_by_close <= '0;
    end
    else begin
      freed_by_close <= close_free ? (BUFFERS'(1) << port_buffer_now) : '0;
      if (re_step | closing) begin
        has_buffer[in_port] <= have_buffer & ~final_re;
      end
      if (closing | section_done) begin
        open_even[in_port] <= 1'b0;
        open_odd[in_port] <= 1'b0;
      end
      if (in_valid & in_sos & ~in_empty) begin
        if (in_parity) begin
          open_odd[in_port] <= 1'b1;
        end
        else begin
          open_even[in_port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (have_buffer) begin
      port_buffer[in_port] <= write_buffer;
    end
  end

  // Queue push, one a cycle at most
  logic                 push_valid;
  logic                 push_marker;
  logic [4:0]           push_payload;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end
    else begin
      push_valid <= close_marker | complete | lost_last;
    end
  end

  always_ff @(posedge core_clk) begin
    push_marker <= ~complete;
    if (complete) begin
      push_payload <= write_buffer;
    end
    else if (close_marker) begin
      push_payload <= 5'({in_port, port_open_parity});
    end
    else begin
      push_payload <= 5'({in_port, in_parity});
    end
  end

  // Register the write
  logic               write_valid;
  logic [BUFFERS-1:0] write_select;
  logic [BUFFERS-1:0] sum_select;
  logic [11:0]        write_re_select;
  logic               write_first;
  logic [31:0]        write_iq;
  logic [31:0]        write_energy;
  logic [14:0]        write_peak;
  logic [PORT_BITS-1:0] write_port;
  logic               write_parity;
  logic [8:0]         write_prb;
  logic               write_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= have_buffer;
    end
  end

  always_ff @(posedge core_clk) begin
    write_select <= BUFFERS'(1) << write_buffer;
    sum_select <= first_re ? '0 : BUFFERS'(1) << write_buffer;
    write_re_select <= 12'd1 << in_re;
    write_first <= first_re;
    write_iq <= in_iq;
    write_energy <= in_energy;
    write_peak <= in_peak;
    write_port <= in_port;
    write_parity <= in_parity;
    write_prb <= in_prb;
    write_last <= in_last;
  end

  // Buffer pool and per-buffer sums

  logic [BUFFERS-1:0][31:0]       buffer_data;
  logic [BUFFERS-1:0][16:0]       sum_low;
  logic [BUFFERS-1:0]             sum_carry;
  logic [BUFFERS-1:0][17:0]       sum_high;
  logic [BUFFERS-1:0][14:0]       peak;
  logic [BUFFERS-1:0][PORT_BITS-1:0] buffer_port;
  logic [BUFFERS-1:0]             buffer_parity;
  logic [BUFFERS-1:0][8:0]        buffer_prb;
  logic [BUFFERS-1:0]             buffer_last;

  // Select the running sums of the buffer written, none on its first RE
  logic [16:0] base_low;
  logic        base_carry;
  logic [17:0] base_high;
  logic [14:0] base_peak;

  always_comb begin
    base_low = '0;
    base_carry = 1'b0;
    base_high = '0;
    base_peak = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      base_low = base_low | (sum_low[b] & {17{sum_select[b]}});
      base_carry = base_carry | (sum_carry[b] & sum_select[b]);
      base_high = base_high | (sum_high[b] & {18{sum_select[b]}});
      base_peak = base_peak | (peak[b] & {15{sum_select[b]}});
    end
  end

  // Add the low half now and its carry on the next RE to keep the loop short
  logic [17:0] next_low;
  logic [17:0] next_high;
  logic [14:0] next_peak;

  assign next_low = {1'b0, base_low} + {1'b0, write_energy[16:0]};
  assign next_high = base_high + {3'b0, write_energy[31:17]} + {17'b0, base_carry};
  assign next_peak = (write_peak > base_peak) ? write_peak : base_peak;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic sum_clk;
    logic info_clk;

    fhc_clkgate u_sum_gate (
      .clk     (core_clk),
      .en      (write_valid & write_select[b]),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    fhc_clkgate u_info_gate (
      .clk     (core_clk),
      .en      (write_valid & write_select[b] & write_first),
      .test_en (scan_en),
      .gclk    (info_clk)
    );

    logic [16:0]          low;
    logic                 carry;
    logic [17:0]          high;
    logic [14:0]          largest;
    logic [PORT_BITS-1:0] owner;
    logic                 owner_parity;
    logic [8:0]           prb;
    logic                 last;

    always_ff @(posedge sum_clk) begin
      low <= next_low[16:0];
      carry <= next_low[17];
      high <= next_high;
      largest <= next_peak;
    end

    always_ff @(posedge info_clk) begin
      owner <= write_port;
      owner_parity <= write_parity;
      prb <= write_prb;
      last <= write_last;
    end

    assign sum_low[b] = low;
    assign sum_carry[b] = carry;
    assign sum_high[b] = high;
    assign peak[b] = largest;
    assign buffer_port[b] = owner;
    assign buffer_parity[b] = owner_parity;
    assign buffer_prb[b] = prb;
    assign buffer_last[b] = last;

    // Hold the REs and read them
    lane_pool_buffer #(
      .BUFFER (b)
    ) u_buffer (
      .core_clk        (core_clk),
      .scan_en         (scan_en),
      .write_enable    (write_valid & write_select[b]),
      .write_re_select (write_re_select),
      .write_iq        (write_iq),
      .read_next_buf   (pool_rd_next_buf),
      .read_next_re    (pool_rd_next_re),
      .read_data       (buffer_data[b])
    );
  end

  // Pool read port
  // OR the buffers' words, all zero but the one read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      read_value = read_value | buffer_data[b];
    end
  end

  always_ff @(posedge core_clk) begin
    pool_rd_data <= read_value;
  end

  // Token queue
  logic [QUEUE_DEPTH-1:0]  queue_marker;
  logic [4:0]              queue_payload [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_pop;
  logic [COUNT_BITS-1:0]   queue_slot;
  logic                    head_valid;
  logic                    head_move;

  assign head_move = head_valid & (~tok_valid | tok_ready);
  assign queue_pop = (queue_count != '0) & (~head_valid | head_move);
  assign queue_slot = queue_pop ? queue_count - COUNT_BITS'(1) : queue_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end
    else begin
      queue_count <= queue_count + COUNT_BITS'(push_valid) - COUNT_BITS'(queue_pop);
    end
  end

  // Shift towards the head and write the new token behind the last one
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push_valid & (queue_slot == COUNT_BITS'(slot))) begin
        queue_marker[slot] <= push_marker;
        queue_payload[slot] <= push_payload;
      end
      else if (queue_pop & (slot < QUEUE_DEPTH - 1)) begin
        queue_marker[slot] <= queue_marker[(slot + 1) % QUEUE_DEPTH];
        queue_payload[slot] <= queue_payload[(slot + 1) % QUEUE_DEPTH];
      end
    end
  end

  // Head register, which decodes the buffer a cycle ahead of the sum read
  logic               head_marker;
  logic [4:0]         head_payload;
  logic [BUFFERS-1:0] head_select;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
    else if (queue_pop) begin
      head_valid <= 1'b1;
    end
    else if (head_move) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      head_marker <= queue_marker[0];
      head_payload <= queue_payload[0];
      head_select <= BUFFERS'(1) << queue_payload[0];
    end
  end

  // Read the buffer's sums and details
  logic [16:0]          head_low;
  logic                 head_carry;
  logic [17:0]          head_high;
  logic [14:0]          head_peak;
  logic [PORT_BITS-1:0] head_owner;
  logic                 head_owner_parity;
  logic [8:0]           head_prb;
  logic                 head_last;

  always_comb begin
    head_low = '0;
    head_carry = 1'b0;
    head_high = '0;
    head_peak = '0;
    head_owner = '0;
    head_owner_parity = 1'b0;
    head_prb = '0;
    head_last = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      head_low = head_low | (sum_low[b] & {17{head_select[b]}});
      head_carry = head_carry | (sum_carry[b] & head_select[b]);
      head_high = head_high | (sum_high[b] & {18{head_select[b]}});
      head_peak = head_peak | (peak[b] & {15{head_select[b]}});
      head_owner = head_owner | (buffer_port[b] & {PORT_BITS{head_select[b]}});
      head_owner_parity = head_owner_parity | (buffer_parity[b] & head_select[b]);
      head_prb = head_prb | (buffer_prb[b] & {9{head_select[b]}});
      head_last = head_last | (buffer_last[b] & head_select[b]);
    end
  end

  // Token register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end
    else if (~tok_valid | tok_ready) begin
      tok_valid <= head_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_move) begin
      tok_marker <= head_marker;
      tok_buf <= head_payload;
      if (head_marker) begin
        tok_port <= 3'(head_payload[ENTRY_BITS-1:1]);
        tok_parity <= head_payload[0];
      end
      else begin
        tok_port <= 3'(head_owner);
        tok_parity <= head_owner_parity;
      end
      tok_prb <= head_prb;
      tok_energy <= {head_high + {17'b0, head_carry}, head_low};
      tok_peak <= head_peak;
      tok_last <= head_last;
    end
  end

  // Entry ownership

  logic [ENTRY_BITS-1:0] release_entry;
  logic [ENTRY_BITS-1:0] empty_entry;

  assign release_entry = {PORT_BITS'(rel_port), rel_parity};
  assign empty_entry = {in_port, in_parity};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (claim_valid & (claim_entry == ENTRY_BITS'(entry))) begin
          busy[entry] <= 1'b1;
        end
        if (rel_valid & (release_entry == ENTRY_BITS'(entry))) begin
          busy[entry] <= 1'b0;
        end
        if (empty_release & (empty_entry == ENTRY_BITS'(entry))) begin
          busy[entry] <= 1'b0;
        end
      end
    end
  end

  assign entry_busy = busy;

endmodule
