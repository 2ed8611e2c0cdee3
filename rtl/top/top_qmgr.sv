// Queue manager

module top_qmgr (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    q_valid,
  input  logic [7:0]    q_kind,
  input  logic [11:0]   q_port,
  input  logic [255:0]  q_data,

  output logic [7:0]    qram_ce,
  output logic [7:0]    qram_we,
  output logic [63:0]   qram_addr,
  output logic [1023:0] qram_wdata,
  input  logic [1023:0] qram_rdata,

  output logic [3:0]    ev_qdrop,
  output logic [3:0]    commit_valid,
  output logic [23:0]   commit_beats,
  output logic [27:0]   pages_used,

  output logic [3:0]    queue_valid,
  output logic [23:0]   queue_page,
  input  logic          queue_pop,
  input  logic [1:0]    queue_pop_lane,

  input  logic          read_request,
  input  logic [1:0]    read_lane,
  input  logic [5:0]    read_page,
  input  logic [2:0]    read_entry,
  output logic          read_grant,
  output logic [127:0]  read_data,

  input  logic          free_valid,
  input  logic [1:0]    free_lane,
  input  logic [5:0]    free_page
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_DESC0 = 2'd1;
  localparam logic [1:0] KIND_DESC1 = 2'd2;

  // Register and decode the framer's page release

  logic        release_valid;
  logic [1:0]  release_lane;
  logic [5:0]  release_page;
  logic [63:0] release_onehot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_lane <= '0;
      release_page <= '0;
    end else begin
      release_valid <= free_valid;
      release_lane <= free_lane;
      release_page <= free_page;
    end
  end

  assign release_onehot = 64'd1 << release_page;

  // Track the framer's read through the SRAM
  // The grant goes back registered, a cycle after the read is taken, to keep the arbitration
  // out of the framer's state updates.

  logic [3:0] lane_grant;
  logic       read_take;
  logic [2:0] read_source;
  logic [7:0] data_select;

  assign read_take = |lane_grant;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_grant <= 1'b0;
      read_source <= '0;
      data_select <= '0;
    end else begin
      read_grant <= read_take;
      read_source <= {read_lane, read_page[5]};
      data_select <= read_grant ? 8'(1) << read_source : 8'd0;
    end
  end

  // Select the returning SRAM with a one-hot AND-OR, which maps to fewer cells than a binary mux.
  always_comb begin
    read_data = '0;
    for (int ram = 0; ram < 8; ram++) begin
      read_data = read_data | (qram_rdata[128*ram +: 128] & {128{data_select[ram]}});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // Register the lane's word, with its port decoded

    logic [7:0]  word_select;
    logic [1:0]  word_kind;
    logic [63:0] word_data;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        word_select <= '0;
        word_kind <= '0;
      end else begin
        word_select <= q_valid[lane] ? 8'(1) << q_port[3*lane +: 3] : 8'd0;
        word_kind <= q_kind[2*lane +: 2];
      end
    end

    always_ff @(posedge core_clk) begin
      word_data <= q_data[64*lane +: 64];
    end

    logic kind_payload;
    logic kind_desc0;
    logic kind_desc1;

    assign kind_payload = word_kind == KIND_PAYLOAD;
    assign kind_desc0 = word_kind == KIND_DESC0;
    assign kind_desc1 = word_kind == KIND_DESC1;

    // Each port decides on its own state, and the results are ORed, since only the word's port is active.

    logic        ready_valid;
    logic [5:0]  ready_page;
    logic [7:0]  port_take;
    logic [7:0]  port_write;
    logic [7:0]  port_commit;
    logic [7:0]  port_lose;
    logic [7:0]  port_desc0;
    logic [7:0]  port_release;
    logic [8:0]  port_target [8];
    logic [23:0] port_pages [8];
    logic [1:0]  port_slot [8];
    logic [63:0] port_held [8];
    logic [1:0]  port_busy [8];

    for (genvar port = 0; port < 8; port++) begin : g_port
      logic       open;
      logic       drop;
      logic       full;
      logic       desc;
      logic [4:0] entry;
      logic [5:0] page [4];
      logic [1:0] last_slot;

      logic       selected;
      logic       payload;
      logic       desc0;
      logic       desc1;
      logic       start;
      logic       entry_write;
      logic       overflow;
      logic       new_page;
      logic       need_page;
      logic       no_page;
      logic       desc_write;
      logic       bad_desc;
      logic       lose;
      logic       write;
      logic       load_hold;
      logic [5:0] target_page;
      logic [2:0] target_offset;

      assign selected = word_select[port];
      assign payload = selected & kind_payload & ~drop;
      assign desc0 = selected & kind_desc0 & ~drop & open;
      assign desc1 = selected & kind_desc1 & ~drop & open;
      assign start = payload & ~open;
      assign entry_write = (payload & open & full) | (desc0 & full);
      assign overflow = entry_write & (entry == 5'd0);
      assign new_page = entry_write & (entry[2:0] == 3'd0) & ~overflow;
      assign need_page = start | new_page;
      assign no_page = need_page & ~ready_valid;
      assign desc_write = desc1 & desc;
      assign bad_desc = desc1 & ~desc;
      assign lose = no_page | bad_desc | overflow;
      assign write = (entry_write & ~no_page & ~overflow) | desc_write;
      assign load_hold = (start & ready_valid) | (payload & open & ~full) | (desc0 & ~no_page & ~overflow);
      assign last_slot = entry[4:3] - {1'b0, entry[2:0] == 3'd0};

      assign port_take[port] = need_page & ready_valid;
      assign port_write[port] = write;
      assign port_commit[port] = desc_write;
      assign port_lose[port] = lose;
      assign port_desc0[port] = desc0;
      assign port_release[port] = lose & open;

      // Address of the entry that the word writes
      always_comb begin
        if (desc_write) begin
          target_page = page[0];
        end else if (new_page) begin
          target_page = ready_page;
        end else begin
          target_page = page[entry[4:3]];
        end
      end

      assign target_offset = desc_write ? 3'd0 : entry[2:0];
      assign port_target[port] = write ? {target_page, target_offset} : 9'd0;

      // The grant needs the written SRAM early, so it is taken from the state before the page checks.
      logic may_write;
      logic busy_ram;

      assign may_write = selected & ~drop & open & ((full & ~kind_desc1) | kind_desc1);

      always_comb begin
        if (kind_desc1) begin
          busy_ram = page[0][5];
        end else if (entry[2:0] == 3'd0) begin
          busy_ram = ready_page[5];
        end else begin
          busy_ram = page[entry[4:3]][5];
        end
      end

      assign port_busy[port] = may_write ? (busy_ram ? 2'b10 : 2'b01) : 2'b00;

      assign port_pages[port] = selected ? {page[3], page[2], page[1], page[0]} : 24'd0;
      assign port_slot[port] = selected ? last_slot : 2'd0;

      // Update the port
      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          open <= 1'b0;
          drop <= 1'b0;
          full <= 1'b0;
          desc <= 1'b0;
          entry <= '0;
        end else if (selected) begin
          if (drop) begin
            drop <= ~kind_desc1;
          end else if (lose) begin
            open <= 1'b0;
            drop <= ~desc1;
            full <= 1'b0;
            desc <= 1'b0;
          end else if (start) begin
            open <= 1'b1;
            full <= 1'b1;
            desc <= 1'b0;
            entry <= 5'd1;
          end else if (desc_write) begin
            open <= 1'b0;
            desc <= 1'b0;
          end else if (desc0) begin
            full <= 1'b0;
            desc <= 1'b1;
            if (entry_write) begin
              entry <= entry + 5'd1;
            end
          end else if (payload) begin
            full <= ~full;
            if (entry_write) begin
              entry <= entry + 5'd1;
            end
          end
        end
      end

      // Page numbers carry no reset, and a slot is read only after it was written.
      always_ff @(posedge core_clk) begin
        if (port_take[port]) begin
          if (start) begin
            page[0] <= ready_page;
          end else begin
            page[entry[4:3]] <= ready_page;
          end
        end
      end

      // Gate the hold register per port
      logic        hold_clk;
      logic [63:0] hold;

      fhc_clkgate u_hold_gate (
        .clk     (core_clk),
        .en      (load_hold),
        .test_en (scan_en),
        .gclk    (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold <= word_data;
      end

      assign port_held[port] = selected ? hold : 64'd0;
    end

    // Merge the ports' results

    logic        lane_take;
    logic        lane_write;
    logic        lane_commit;
    logic        lane_lose;
    logic        release_lost;
    logic [8:0]  lane_target;
    logic [23:0] lane_pages;
    logic [1:0]  lane_slot;
    logic [23:0] page_list;
    logic [3:0]  used_slots;
    logic [63:0] lane_held;
    logic [1:0]  ram_busy;

    assign lane_take = |port_take;
    assign lane_write = |port_write;
    assign lane_commit = |port_commit;
    assign lane_lose = |port_lose;
    assign release_lost = |port_release;

    always_comb begin
      lane_target = '0;
      lane_pages = '0;
      lane_slot = '0;
      lane_held = '0;
      ram_busy = '0;
      for (int port = 0; port < 8; port++) begin
        ram_busy = ram_busy | port_busy[port];
        lane_target = lane_target | port_target[port];
        lane_pages = lane_pages | port_pages[port];
        lane_slot = lane_slot | port_slot[port];
        lane_held = lane_held | port_held[port];
      end
    end

    // Page list for the descriptor, zero past the last page
    assign used_slots[0] = 1'b1;

    for (genvar slot = 1; slot < 4; slot++) begin : g_used
      assign used_slots[slot] = lane_slot >= 2'(slot);
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_list
      assign page_list[6*slot +: 6] = used_slots[slot] ? lane_pages[6*slot +: 6] : 6'd0;
    end

    // Build the entry. The select comes from the word kind alone, so that it is early.
    logic [63:0]  upper;
    logic [127:0] write_data;

    always_comb begin
      if (kind_desc1) begin
        upper = {word_data[63:60], page_list, word_data[35:0]};
      end else if (kind_desc0) begin
        upper = '0;
      end else begin
        upper = word_data;
      end
    end

    assign write_data = {upper, lane_held};

    // Free the pages of a lost packet

    logic        lost_valid;
    logic [23:0] lost_pages;
    logic [3:0]  lost_mask;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lost_valid <= 1'b0;
        lost_mask <= '0;
        lost_pages <= '0;
        ev_qdrop[lane] <= 1'b0;
      end else begin
        lost_valid <= release_lost;
        lost_mask <= used_slots;
        lost_pages <= lane_pages;
        ev_qdrop[lane] <= lane_lose;
      end
    end

    // Merge released pages

    logic [63:0] release_map;

    always_comb begin
      release_map = (release_valid && release_lane == 2'(lane)) ? release_onehot : 64'd0;
      for (int slot = 0; slot < 4; slot++) begin
        if (lost_valid && lost_mask[slot]) begin
          release_map[lost_pages[6*slot +: 6]] = 1'b1;
        end
      end
    end

    // Count the pages that committed packets hold
    // A packet's pages count from its descriptor write until the framer frees them, so that the
    // pages of the packets that the ports are still building never raise the offset. The count is
    // ready in the cycle after the descriptor write; the commit only selects the sum, because it
    // settles late.
    logic [2:0] commit_pages;
    logic [6:0] pages_kept;
    logic [6:0] lane_pages_used;

    assign commit_pages = {1'b0, lane_slot} + 3'd1;
    assign pages_kept = lane_pages_used - {6'd0, release_valid && release_lane == 2'(lane)};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_pages_used <= '0;
      end else if (lane_commit) begin
        lane_pages_used <= pages_kept + {4'd0, commit_pages};
      end else begin
        lane_pages_used <= pages_kept;
      end
    end

    assign pages_used[7*lane +: 7] = lane_pages_used;

    // Find the lowest free page, in groups of eight

    logic [63:0] free_map;
    logic [7:0]  group_any;
    logic [2:0]  group_low [8];
    logic [2:0]  group_first;
    logic [5:0]  first_page;
    logic [63:0] first_map;
    logic        refill;

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign group_any[group] = |free_map[8*group +: 8];

      always_comb begin
        group_low[group] = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          if (free_map[8*group + bit_index]) begin
            group_low[group] = 3'(bit_index);
          end
        end
      end
    end

    always_comb begin
      group_first = 3'd0;
      for (int group = 7; group >= 0; group--) begin
        if (group_any[group]) begin
          group_first = 3'(group);
        end
      end
    end

    assign first_page = {group_first, group_low[group_first]};
    assign first_map = 64'd1 << first_page;
    assign refill = ~ready_valid | lane_take;

    // Keep one page ready so that a port never waits for the search
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        free_map <= '1;
        ready_valid <= 1'b0;
        ready_page <= '0;
      end else begin
        if (refill) begin
          free_map <= (free_map & ~first_map) | release_map;
          ready_valid <= |group_any;
          ready_page <= first_page;
        end else begin
          free_map <= free_map | release_map;
        end
      end
    end

    // Drive the lane's two SRAMs, writes first

    logic         lane_read;
    logic [1:0]   ram_ce;
    logic [1:0]   ram_we;
    logic [7:0]   ram_addr [2];
    logic [127:0] ram_wdata;

    assign lane_read = read_request & (read_lane == 2'(lane));
    assign lane_grant[lane] = lane_read & ~ram_busy[read_page[5]];

    for (genvar ram = 0; ram < 2; ram++) begin : g_ram
      logic write_here;
      logic read_here;

      assign write_here = lane_write & (lane_target[8] == 1'(ram));
      assign read_here = lane_grant[lane] & (read_page[5] == 1'(ram));

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          ram_ce[ram] <= 1'b0;
          ram_we[ram] <= 1'b0;
          ram_addr[ram] <= '0;
        end else begin
          ram_ce[ram] <= write_here | read_here;
          ram_we[ram] <= write_here;
          if (write_here) begin
            ram_addr[ram] <= lane_target[7:0];
          end else if (read_here) begin
            ram_addr[ram] <= {read_page[4:0], read_entry};
          end
        end
      end

      assign qram_ce[2*lane + ram] = ram_ce[ram];
      assign qram_we[2*lane + ram] = ram_we[ram];
      assign qram_addr[8*(2*lane + ram) +: 8] = ram_addr[ram];
      assign qram_wdata[128*(2*lane + ram) +: 128] = ram_wdata;
    end

    logic data_clk;

    fhc_clkgate u_data_gate (
      .clk     (core_clk),
      .en      (lane_write),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      ram_wdata <= write_data;
    end

    // Frame length in beats, taken from descriptor word 0

    logic [9:0] frame_bytes;
    logic [5:0] frame_beats;

    // Adding 15 before the shift rounds the 12 header bytes and the section headers up to whole beats.
    assign frame_bytes = 10'd27 + {5'd0, word_data[49:47], 2'd0} + {6'd0, word_data[49:47], 1'd0} + {1'b0, word_data[58:50]};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        frame_beats <= '0;
      end else if (|port_desc0) begin
        frame_beats <= 6'(frame_bytes >> 4);
      end
    end

    // Report the commit with the descriptor write

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        commit_valid[lane] <= 1'b0;
        commit_beats[6*lane +: 6] <= '0;
      end else begin
        commit_valid[lane] <= lane_commit;
        commit_beats[6*lane +: 6] <= lane_commit ? frame_beats : 6'd0;
      end
    end

    // Commit queue of first pages

    logic       commit_write;
    logic [5:0] commit_first;
    logic [5:0] commit_page [64];
    logic [6:0] commit_head;
    logic [6:0] commit_tail;

    // Write a row a cycle after the descriptor, so that its data comes from a register.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        commit_write <= 1'b0;
        commit_first <= '0;
      end else begin
        commit_write <= lane_commit;
        commit_first <= lane_pages[5:0];
      end
    end

    // Gate each row, which is cheaper than an enable on every flop
    for (genvar row = 0; row < 64; row++) begin : g_commit
      logic       row_clk;
      logic [5:0] row_page;

      fhc_clkgate u_row_gate (
        .clk     (core_clk),
        .en      (commit_write & (commit_tail[5:0] == 6'(row))),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_page <= commit_first;
      end

      assign commit_page[row] = row_page;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        commit_head <= '0;
        commit_tail <= '0;
      end else begin
        if (commit_write) begin
          commit_tail <= commit_tail + 7'd1;
        end
        if (queue_pop && queue_pop_lane == 2'(lane) && queue_valid[lane]) begin
          commit_head <= commit_head + 7'd1;
        end
      end
    end

    assign queue_valid[lane] = commit_head != commit_tail;
    assign queue_page[6*lane +: 6] = commit_page[commit_head[5:0]];
  end

endmodule
