// Section framer

module top_framer (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    queue_valid,
  input  logic [23:0]   queue_page,
  output logic          queue_pop,
  output logic [1:0]    queue_pop_lane,

  output logic          read_request,
  output logic [1:0]    read_lane,
  output logic [5:0]    read_page,
  output logic [2:0]    read_entry,
  input  logic          read_grant,
  input  logic [127:0]  read_data,

  output logic          free_valid,
  output logic [1:0]    free_lane,
  output logic [5:0]    free_page,

  output logic          ax_wvalid,
  input  logic          ax_wready,
  output logic [127:0]  ax_wdata,
  output logic [15:0]   ax_wkeep,
  output logic          ax_wlast,

  input  logic [511:0]  eaxc_id,
  input  logic [255:0]  seq_id,
  output logic          seq_inc,
  output logic [4:0]    seq_inc_port,

  input  logic          mac_in_reset,
  output logic          ev_frame,
  output logic          ev_beat
);

  localparam int BUFFER_DEPTH = 3;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DESC,
    READ_WAIT,
    READ_PAYLOAD
  } read_state_t;

  typedef enum logic [1:0] {
    SEQ_DESC,
    SEQ_SECTION,
    SEQ_PAYLOAD,
    SEQ_FLUSH
  } seq_state_t;

  // Pick the next lane by deficit round robin
  // A lane keeps its turn while it has credit left and packets queued. Each turn adds 32 entries
  // of credit, and each packet takes its entries when its descriptor is read, so the lanes share
  // the output by beats rather than by packets and a lane of short packets is not starved.
  localparam logic signed [6:0] QUANTUM = 7'sd32;

  logic [1:0]        last_lane;
  logic [1:0]        next_lane;
  logic              any_queued;
  logic              keep_turn;
  logic signed [6:0] turn_credit;
  logic signed [6:0] credit_kept;
  logic signed [6:0] lane_credit [4];

  assign keep_turn = queue_valid[last_lane] & (turn_credit > 7'sd0);
  assign credit_kept = turn_credit > 7'sd0 ? 7'sd0 : turn_credit;

  always_comb begin
    next_lane = last_lane;
    if (!keep_turn) begin
      for (int step = 3; step >= 0; step--) begin
        if (queue_valid[2'(last_lane + 2'(step) + 2'd1)]) begin
          next_lane = 2'(last_lane + 2'(step) + 2'd1);
        end
      end
    end
  end

  assign any_queued = |queue_valid;

  // Read side

  read_state_t read_state;
  logic [5:0]  first_page;
  logic [23:0] packet_pages;
  logic [4:0]  packet_entries;
  logic [4:0]  desc_entries;
  logic        entry_last;
  logic [4:0]  entry_index;
  logic [1:0]  buffer_credit;
  logic        desc_valid;
  logic        tag_desc [2];
  logic        tag_valid;
  logic        start_read;
  logic        payload_grant;
  logic        last_grant;
  logic        buffer_pop;

  assign desc_entries = 5'(({1'b0, read_data[58:50]} + 10'd15) >> 4);
  assign start_read = (read_state == READ_IDLE) & any_queued & ~desc_valid & ~read_grant & ~tag_valid;
  assign payload_grant = (read_state == READ_PAYLOAD) & read_grant;
  assign last_grant = payload_grant & entry_last;

  assign queue_pop = start_read;
  assign queue_pop_lane = next_lane;

  // The queue manager registers its grant, so read_grant answers the request of the previous
  // cycle. The next request is picked by that grant from two addresses held in flops, so the
  // framer can still read an entry every cycle and no path runs from the arbitration back into
  // the framer's state.
  logic [4:0] entry_next;
  logic [4:0] entry_after;
  logic [4:0] request_index;
  logic [5:0] page_now;
  logic [5:0] page_next;
  logic       credit_left;

  assign entry_next = entry_index + 5'd1;
  assign entry_after = entry_index + 5'd2;
  assign request_index = payload_grant ? entry_next : entry_index;
  assign credit_left = (buffer_credit < 2'(BUFFER_DEPTH - 1)) | ((buffer_credit == 2'(BUFFER_DEPTH - 1)) & ~payload_grant);

  assign read_request = ((read_state == READ_DESC) & ~read_grant) | ((read_state == READ_PAYLOAD) & ~last_grant & credit_left);
  assign read_page = (read_state == READ_DESC) ? first_page : (payload_grant ? page_next : page_now);
  assign read_entry = (read_state == READ_DESC) ? 3'd0 : request_index[2:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      last_lane <= 2'd3;
      read_lane <= '0;
      first_page <= '0;
      packet_pages <= '0;
      packet_entries <= '0;
      entry_last <= 1'b0;
      entry_index <= '0;
      page_now <= '0;
      page_next <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (start_read) begin
            read_state <= READ_DESC;
            last_lane <= next_lane;
            read_lane <= next_lane;
            first_page <= queue_page[6*next_lane +: 6];
          end
        end
        READ_DESC: begin
          if (read_grant) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (tag_valid) begin
            read_state <= READ_PAYLOAD;
            packet_pages <= read_data[123:100];
            packet_entries <= desc_entries;
            entry_index <= 5'd1;
            entry_last <= desc_entries == 5'd1;
            page_now <= read_data[105:100];
            page_next <= read_data[105:100];
          end
        end
        READ_PAYLOAD: begin
          if (last_grant) begin
            read_state <= READ_IDLE;
          end else if (payload_grant) begin
            entry_index <= entry_next;
            entry_last <= entry_next == packet_entries;
            page_now <= page_next;
            page_next <= packet_pages[6*entry_after[4:3] +: 6];
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Charge each packet to its lane's turn, and carry a lane's debt to its next turn
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn_credit <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_credit[lane] <= '0;
      end
    end else if (start_read && !keep_turn) begin
      lane_credit[last_lane] <= credit_kept;
      turn_credit <= (next_lane == last_lane ? credit_kept : lane_credit[next_lane]) + QUANTUM;
    end else if (read_state == READ_WAIT && tag_valid) begin
      turn_credit <= turn_credit - $signed({2'b00, desc_entries});
    end
  end

  // Release the packet's pages once its last entry is read

  logic [3:0]  used_pages;
  logic [3:0]  release_left;
  logic [23:0] release_pages;

  assign used_pages[0] = 1'b1;

  for (genvar slot = 1; slot < 4; slot++) begin : g_used
    assign used_pages[slot] = packet_entries[4:3] >= 2'(slot);
  end

  // Hand the pages over one a cycle. The next packet's last read comes at least five cycles later.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_left <= '0;
      release_pages <= '0;
      free_lane <= '0;
    end else if (last_grant) begin
      release_left <= used_pages;
      release_pages <= packet_pages;
      free_lane <= read_lane;
    end else begin
      release_left <= release_left >> 1;
      release_pages <= release_pages >> 6;
    end
  end

  assign free_valid = release_left[0];
  assign free_page = release_pages[5:0];

  // Follow each read to its data, which comes one cycle after read_grant

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_desc[0] <= 1'b0;
      tag_desc[1] <= 1'b0;
    end else begin
      tag_valid <= read_grant;
      tag_desc[0] <= read_state == READ_DESC;
      tag_desc[1] <= tag_desc[0];
    end
  end

  // Count buffered and outstanding payload entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_credit <= '0;
    end else if (payload_grant && !buffer_pop) begin
      buffer_credit <= buffer_credit + 2'd1;
    end else if (buffer_pop && !payload_grant) begin
      buffer_credit <= buffer_credit - 2'd1;
    end
  end

  // Payload entry buffer

  logic [127:0] buffer [BUFFER_DEPTH];
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [1:0]   buffer_count;
  logic         buffer_push;
  logic [127:0] buffer_data;

  assign buffer_push = tag_valid & ~tag_desc[1];
  assign buffer_data = buffer[buffer_head];

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic         slot_clk;
    logic [127:0] slot_data;

    fhc_clkgate u_slot_gate (
      .clk     (core_clk),
      .en      (buffer_push & (buffer_tail == 2'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= read_data;
    end

    assign buffer[slot] = slot_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  // Hold the next descriptor

  logic [1:0]  desc_lane;
  logic [2:0]  desc_port;
  logic [21:0] desc_time;
  logic [11:0] desc_section;
  logic [9:0]  desc_prb;
  logic [2:0]  desc_runs;
  logic [8:0]  desc_bytes;
  logic [35:0] desc_run_fields;
  logic        parse;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (tag_valid && tag_desc[1]) begin
      desc_valid <= 1'b1;
    end else if (parse) begin
      desc_valid <= 1'b0;
    end
  end

  logic desc_clk;

  fhc_clkgate u_desc_gate (
    .clk     (core_clk),
    .en      (tag_valid & tag_desc[1]),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_lane <= read_lane;
    desc_port <= read_data[2:0];
    desc_time <= read_data[24:3];
    desc_section <= read_data[36:25];
    desc_prb <= read_data[46:37];
    desc_runs <= read_data[49:47];
    desc_bytes <= read_data[58:50];
    desc_run_fields <= read_data[99:64];
  end

  // Decode the runs and the header fields of the next frame

  logic [15:0] ecpri_size;
  logic [4:0]  frame_port;
  logic [95:0] frame_header;

  assign ecpri_size = 16'd8 + {11'd0, desc_runs, 2'd0} + {12'd0, desc_runs, 1'd0} + {7'd0, desc_bytes};
  assign frame_port = {desc_lane, desc_port};

  assign frame_header[7:0] = 8'h10;
  assign frame_header[15:8] = 8'h00;
  assign frame_header[23:16] = ecpri_size[15:8];
  assign frame_header[31:24] = ecpri_size[7:0];
  assign frame_header[39:32] = eaxc_id[16*frame_port + 8 +: 8];
  assign frame_header[47:40] = eaxc_id[16*frame_port +: 8];
  assign frame_header[55:48] = seq_id[8*frame_port +: 8];
  assign frame_header[63:56] = 8'h80;
  assign frame_header[71:64] = 8'h10;
  assign frame_header[79:72] = desc_time[21:14];
  assign frame_header[87:80] = desc_time[13:6];
  assign frame_header[95:88] = {desc_time[5:4], 2'b00, desc_time[3:0]};

  // Sequence the chunks of a frame

  seq_state_t  seq_state;
  logic [1:0]  run_index;
  logic [1:0]  last_run;
  logic [9:0]  run_left;
  logic [9:0]  run_length;
  logic [4:0]  frame_run_prbs [4];
  logic [3:0]  frame_run_widths [4];
  logic [11:0] frame_section;
  logic [9:0]  section_prb;
  logic [3:0]  read_offset;
  logic [3:0]  fill;

  logic        chunk_valid;
  logic        chunk_header;
  logic [95:0] chunk_bytes;
  logic [3:0]  chunk_rotate;
  logic [3:0]  chunk_start;
  logic [4:0]  chunk_end;
  logic        chunk_emit;
  logic        chunk_last;
  logic [4:0]  chunk_keep;
  logic        chunk_pop;
  logic        chunk_free;
  logic        chunk_move;

  // Each payload chunk runs to the end of its entry or of its run, whichever comes first.
  logic [4:0]  entry_left;
  logic        run_ends;
  logic [4:0]  take;
  logic [4:0]  fill_end;
  logic [4:0]  read_end;
  logic        frame_ends;

  assign entry_left = 5'd16 - {1'b0, read_offset};
  assign run_ends = run_left <= {5'd0, entry_left};
  assign take = run_ends ? run_left[4:0] : entry_left;
  assign fill_end = {1'b0, fill} + take;
  assign read_end = {1'b0, read_offset} + take;
  assign frame_ends = run_ends & (run_index == last_run);

  assign parse = (seq_state == SEQ_DESC) & desc_valid & ~chunk_valid & ~mac_in_reset;

  assign seq_inc = parse;
  assign seq_inc_port = parse ? frame_port : 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_DESC;
      run_index <= '0;
      last_run <= '0;
      run_left <= '0;
      frame_section <= '0;
      section_prb <= '0;
      read_offset <= '0;
      fill <= '0;
    end else begin
      case (seq_state)
        SEQ_DESC: begin
          if (parse) begin
            seq_state <= SEQ_SECTION;
            run_index <= '0;
            last_run <= 2'(desc_runs - 3'd1);
            frame_section <= desc_section;
            section_prb <= desc_prb;
            read_offset <= '0;
            fill <= 4'd12;
          end
        end
        SEQ_SECTION: begin
          if (chunk_free) begin
            seq_state <= SEQ_PAYLOAD;
            run_left <= run_length;
            section_prb <= section_prb + {5'd0, frame_run_prbs[run_index]};
            fill <= fill + 4'd6;
          end
        end
        SEQ_PAYLOAD: begin
          if (chunk_free) begin
            run_left <= run_left - {5'd0, take};
            read_offset <= read_end[3:0];
            fill <= fill_end[3:0];
            if (frame_ends && fill_end > 5'd16) begin
              seq_state <= SEQ_FLUSH;
            end else if (frame_ends) begin
              seq_state <= SEQ_DESC;
            end else if (run_ends) begin
              seq_state <= SEQ_SECTION;
              run_index <= run_index + 2'd1;
            end
          end
        end
        SEQ_FLUSH: begin
          if (chunk_free) begin
            seq_state <= SEQ_DESC;
          end
        end
        default: begin
          seq_state <= SEQ_DESC;
        end
      endcase
    end
  end

  logic frame_clk;

  fhc_clkgate u_frame_gate (
    .clk     (core_clk),
    .en      (parse),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    for (int run = 0; run < 4; run++) begin
      frame_run_prbs[run] <= desc_run_fields[9*run +: 5];
      frame_run_widths[run] <= desc_run_fields[9*run + 5 +: 4];
    end
  end

  // Size the runs ahead of their section headers

  logic [3:0] first_field;
  logic [5:0] first_size;
  logic [9:0] first_length;
  logic [1:0] next_index;
  logic [3:0] next_field;
  logic [4:0] next_prbs;
  logic [5:0] next_size;
  logic [9:0] next_length;

  // A PRB takes one udCompParam byte and 24 values of iqWidth bits, and iqWidth 16 is coded as 0.
  function automatic logic [5:0] prb_size(input logic [3:0] field);
    prb_size = (field == 4'd0) ? 6'd49 : 6'd1 + 6'd3 * {2'b00, field};
  endfunction

  assign first_field = desc_run_fields[8:5];
  assign first_size = prb_size(first_field);
  assign next_index = run_index + 2'd1;
  assign next_field = frame_run_widths[next_index];

  // Run 0 comes from the waiting descriptor, and the other runs through a two-stage pipeline that a payload chunk covers.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_length <= '0;
      next_prbs <= '0;
      next_size <= '0;
      next_length <= '0;
    end else begin
      if (seq_state == SEQ_DESC) begin
        first_length <= {5'd0, desc_run_fields[4:0]} * {4'd0, first_size};
      end
      if (seq_state == SEQ_SECTION && chunk_free) begin
        next_prbs <= frame_run_prbs[next_index];
        next_size <= prb_size(next_field);
      end
      next_length <= {5'd0, next_prbs} * {4'd0, next_size};
    end
  end

  assign run_length = (run_index == 2'd0) ? first_length : next_length;

  // Build the chunk for the stage below

  logic [47:0] section_header;
  logic [4:0]  section_end;

  assign section_header[7:0] = frame_section[11:4];
  assign section_header[15:8] = {frame_section[3:0], 2'b00, section_prb[9:8]};
  assign section_header[23:16] = section_prb[7:0];
  assign section_header[31:24] = {3'd0, frame_run_prbs[run_index]};
  assign section_header[39:32] = {frame_run_widths[run_index], 4'h1};
  assign section_header[47:40] = 8'h00;
  assign section_end = {1'b0, fill} + 5'd6;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_header <= 1'b0;
      chunk_rotate <= '0;
      chunk_start <= '0;
      chunk_end <= '0;
      chunk_emit <= 1'b0;
      chunk_last <= 1'b0;
      chunk_keep <= '0;
      chunk_pop <= 1'b0;
    end else if (parse) begin
      chunk_valid <= 1'b1;
      chunk_header <= 1'b1;
      chunk_rotate <= '0;
      chunk_start <= '0;
      chunk_end <= 5'd12;
      chunk_emit <= 1'b0;
      chunk_last <= 1'b0;
      chunk_pop <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= seq_state != SEQ_DESC;
      chunk_header <= seq_state != SEQ_PAYLOAD;
      chunk_start <= fill;
      chunk_last <= 1'b0;
      chunk_pop <= 1'b0;
      case (seq_state)
        SEQ_SECTION: begin
          chunk_rotate <= fill;
          chunk_end <= section_end;
          chunk_emit <= section_end[4];
        end
        SEQ_PAYLOAD: begin
          chunk_rotate <= fill - read_offset;
          chunk_end <= fill_end;
          chunk_emit <= fill_end[4] | frame_ends;
          chunk_last <= frame_ends & (fill_end <= 5'd16);
          chunk_keep <= fill_end;
          chunk_pop <= read_end[4] | frame_ends;
        end
        SEQ_FLUSH: begin
          chunk_end <= {1'b0, fill};
          chunk_emit <= 1'b1;
          chunk_last <= 1'b1;
          chunk_keep <= {1'b0, fill};
        end
        default: begin
          chunk_end <= {1'b0, fill};
          chunk_emit <= 1'b0;
        end
      endcase
    end
  end

  logic bytes_clk;

  fhc_clkgate u_bytes_gate (
    .clk     (core_clk),
    .en      (parse | (chunk_free & (seq_state == SEQ_SECTION))),
    .test_en (scan_en),
    .gclk    (bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    chunk_bytes <= (seq_state == SEQ_SECTION) ? {48'd0, section_header} : frame_header;
  end

  // Rotate the chunk to its place in the beat

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [15:0]  stage_mask;
  logic         stage_emit;
  logic         stage_last;
  logic [15:0]  stage_keep;
  logic         stage_free;
  logic         stage_move;

  logic [127:0] source;
  logic [127:0] rotate_step [5];
  logic [15:0]  place_mask;
  logic [15:0]  keep_mask;

  assign source = chunk_header ? {32'd0, chunk_bytes} : buffer_data;
  assign rotate_step[0] = source;

  for (genvar level = 0; level < 4; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;

    assign rotate_step[level + 1] = chunk_rotate[level] ? {rotate_step[level][127-SHIFT:0], rotate_step[level][127:128-SHIFT]} : rotate_step[level];
  end

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_mask
    assign place_mask[byte_index] = (5'(byte_index) >= {1'b0, chunk_start}) & (5'(byte_index) < chunk_end);
    assign keep_mask[byte_index] = ~chunk_last | (5'(byte_index) < chunk_keep);
  end

  assign chunk_move = chunk_valid & stage_free & (chunk_header | (buffer_count != 2'd0));
  assign chunk_free = ~chunk_valid | chunk_move;
  assign buffer_pop = chunk_move & chunk_pop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_mask <= '0;
      stage_emit <= 1'b0;
      stage_last <= 1'b0;
      stage_keep <= '0;
    end else if (chunk_move) begin
      stage_valid <= 1'b1;
      stage_mask <= place_mask;
      stage_emit <= chunk_emit;
      stage_last <= chunk_last;
      stage_keep <= keep_mask;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  logic stage_clk;

  fhc_clkgate u_stage_gate (
    .clk     (core_clk),
    .en      (chunk_move),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= rotate_step[4];
  end

  // Merge into the beat

  logic         beat_valid;
  logic         beat_leave;
  logic         discard;
  logic [127:0] pending;
  logic [127:0] merged;
  logic [127:0] trimmed;

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_merge
    assign merged[8*byte_index +: 8] = stage_mask[byte_index] ? stage_data[8*byte_index +: 8] : pending[8*byte_index +: 8];
    assign trimmed[8*byte_index +: 8] = stage_keep[byte_index] ? merged[8*byte_index +: 8] : 8'd0;
  end

  assign beat_leave = beat_valid & (ax_wready | discard);
  assign stage_move = stage_valid & (~stage_emit | ~beat_valid | beat_leave);
  assign stage_free = ~stage_valid | stage_move;

  // The bytes past the beat's end are already in place after the rotation, so they become the next beat.
  logic pending_clk;

  fhc_clkgate u_pending_gate (
    .clk     (core_clk),
    .en      (stage_move),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= stage_emit ? stage_data : merged;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ax_wkeep <= '0;
      ax_wlast <= 1'b0;
    end else if (stage_move && stage_emit) begin
      beat_valid <= 1'b1;
      ax_wkeep <= stage_keep;
      ax_wlast <= stage_last;
    end else if (beat_leave) begin
      beat_valid <= 1'b0;
    end
  end

  logic beat_clk;

  fhc_clkgate u_beat_gate (
    .clk     (core_clk),
    .en      (stage_move & stage_emit),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ax_wdata <= trimmed;
  end

  // Drop the frames under way when the mac side enters reset

  logic [1:0] frames_open;
  logic [1:0] frames_open_next;
  logic [1:0] frames_dropped;
  logic       frame_leave;

  assign frame_leave = beat_leave & ax_wlast;
  assign frames_open_next = frames_open + {1'b0, parse} - {1'b0, frame_leave};
  assign discard = mac_in_reset | (frames_dropped != 2'd0);
  assign ax_wvalid = beat_valid & ~discard;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frames_open <= '0;
      frames_dropped <= '0;
    end else begin
      frames_open <= frames_open_next;
      if (mac_in_reset) begin
        frames_dropped <= frames_open_next;
      end else if (frame_leave && frames_dropped != 2'd0) begin
        frames_dropped <= frames_dropped - 2'd1;
      end
    end
  end

  // Count beats, dropped ones included, so that the rate loop's backlog stays exact.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_beat <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      ev_beat <= beat_leave;
      ev_frame <= frame_leave & ~discard;
    end
  end

endmodule
