// Top registers

module top_regs (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  output logic         rl_enable,
  output logic [3:0]   rl_manual,
  output logic [3:0]   rl_shift,
  output logic [11:0]  rl_target,
  input  logic [3:0]   rl_offset,
  input  logic [11:0]  rl_backlog,
  input  logic [6:0]   rl_pages,

  input  logic [3:0]   ev_qdrop,
  input  logic         ev_frame,

  output logic [511:0] eaxc_id,
  output logic [255:0] seq_id,
  input  logic         seq_inc,
  input  logic [4:0]   seq_inc_port,

  output logic [3:0]   cfg_req,
  output logic [3:0]   cfg_write,
  output logic [31:0]  cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,

  output logic         tab_req,
  output logic         tab_write,
  output logic [4:0]   tab_port,
  output logic [3:0]   tab_symbol,
  output logic [63:0]  tab_wdata,
  input  logic         tab_ack,
  input  logic [63:0]  tab_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4648_4301;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_LANE,
    WAIT_TABLE,
    RESPOND
  } state_t;

  state_t state;

  logic [3:0]   cfg_ack_seen;
  logic [127:0] cfg_rdata_seen;

  // Decode the word address

  logic       hit_id;
  logic       hit_rl_ctrl;
  logic       hit_rl_target;
  logic       hit_rl_status;
  logic       hit_qdrop;
  logic       hit_frames;
  logic       hit_eaxc;
  logic       hit_seq;
  logic       hit_lane;
  logic       hit_table;
  logic       low_page;
  logic       mapped;
  logic       write_local;
  logic [4:0] port_index;
  logic [1:0] lane_index;

  assign low_page = reg_addr[13:4] == 10'd0;
  assign port_index = reg_addr[4:0];
  assign lane_index = reg_addr[9:8];

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      hit_id        <= low_page & (reg_addr[3:0] == 4'd0);
      hit_rl_ctrl   <= low_page & (reg_addr[3:0] == 4'd4);
      hit_rl_target <= low_page & (reg_addr[3:0] == 4'd5);
      hit_rl_status <= low_page & (reg_addr[3:0] == 4'd6);
      hit_qdrop     <= low_page & (reg_addr[3:2] == 2'd2);
      hit_frames    <= low_page & (reg_addr[3:0] == 4'd12);
      hit_eaxc      <= reg_addr[13:5] == 9'd8;
      hit_seq       <= reg_addr[13:5] == 9'd9;
      hit_lane      <= reg_addr[13:10] == 4'd1;
      hit_table     <= reg_addr[13:10] == 4'd4;
    end
  end

  assign mapped = hit_id | hit_rl_ctrl | hit_rl_target | hit_rl_status | hit_qdrop | hit_frames
                | hit_eaxc | hit_seq | hit_lane | hit_table;
  assign write_local = (state == EXECUTE) & reg_write;

  // Step through an access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (hit_lane) begin
            state <= WAIT_LANE;
          end
          else if (hit_table && !(reg_write && !reg_addr[0])) begin
            state <= WAIT_TABLE;
          end
          else begin
            state <= RESPOND;
          end
        end
        WAIT_LANE: begin
          if (|cfg_ack_seen) begin
            state <= IDLE;
          end
        end
        WAIT_TABLE: begin
          if (tab_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Rate-loop control

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rl_enable <= 1'b1;
      rl_manual <= 4'd0;
      rl_shift  <= 4'd6;
      rl_target <= 12'd512;
    end
    else begin
      if (write_local && hit_rl_ctrl) begin
        rl_enable <= reg_wdata[0];
        rl_manual <= reg_wdata[7:4];
        rl_shift  <= reg_wdata[11:8];
      end
      if (write_local && hit_rl_target) begin
        rl_target <= reg_wdata[11:0];
      end
    end
  end

  // Event counters, QDROP of lanes 0 to 3 and then FRAMES

  logic [4:0]  count_event;
  logic [31:0] count_value [5];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_event <= '0;
    end
    else begin
      count_event <= {ev_frame, ev_qdrop};
    end
  end

  // Count in two halves. The upper half steps when the lower half wraps, which a flag set one
  // cycle ahead predicts, so that no carry runs through all 32 bits in one cycle.
  for (genvar counter = 0; counter < 5; counter++) begin : g_count
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] low_next;
    logic        low_full;

    assign low_next = count_event[counter] ? low + 16'd1 : low;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end
      else begin
        low      <= low_next;
        low_full <= &low_next;
        if (count_event[counter] && low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count_value[counter] = {high, low};
  end

  // Per-port eAxC IDs, one clock gate per port

  for (genvar port = 0; port < 32; port++) begin : g_eaxc
    logic        eaxc_clk;
    logic        eaxc_load;
    logic [15:0] eaxc_value;

    assign eaxc_load = ~rst_n | (write_local & hit_eaxc & (port_index == 5'(port)));

    fhc_clkgate u_gate (
      .clk     (core_clk),
      .en      (eaxc_load),
      .test_en (scan_en),
      .gclk    (eaxc_clk)
    );

    always_ff @(posedge eaxc_clk) begin
      if (!rst_n) begin
        eaxc_value <= '0;
      end
      else begin
        eaxc_value <= reg_wdata[15:0];
      end
    end

    assign eaxc_id[16*port +: 16] = eaxc_value;
  end

  // Per-port sequence IDs; a write wins over a frame start in the same cycle

  for (genvar port = 0; port < 32; port++) begin : g_seq
    logic       seq_clk;
    logic       seq_write;
    logic       seq_step;
    logic [7:0] seq_value;

    assign seq_write = write_local & hit_seq & (port_index == 5'(port));
    assign seq_step = seq_inc & (seq_inc_port == 5'(port));

    fhc_clkgate u_gate (
      .clk     (core_clk),
      .en      (~rst_n | seq_write | seq_step),
      .test_en (scan_en),
      .gclk    (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      if (!rst_n) begin
        seq_value <= '0;
      end
      else if (seq_write) begin
        seq_value <= reg_wdata[7:0];
      end
      else begin
        seq_value <= seq_value + 8'd1;
      end
    end

    assign seq_id[8*port +: 8] = seq_value;
  end

  // Lane windows

  for (genvar lane = 0; lane < 4; lane++) begin : g_cfg
    logic        cfg_issue;
    logic        cfg_clk;
    logic        lane_write;
    logic [7:0]  lane_addr;
    logic [31:0] lane_wdata;

    assign cfg_issue = (state == EXECUTE) & hit_lane & (lane_index == 2'(lane));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        cfg_req[lane]      <= 1'b0;
        cfg_ack_seen[lane] <= 1'b0;
      end
      else begin
        cfg_req[lane]      <= cfg_issue;
        cfg_ack_seen[lane] <= cfg_ack[lane];
      end
    end

    fhc_clkgate u_gate (
      .clk     (core_clk),
      .en      (cfg_issue),
      .test_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      lane_write <= reg_write;
      lane_addr  <= reg_addr[7:0];
      lane_wdata <= reg_wdata;
    end

    assign cfg_write[lane] = lane_write;
    assign cfg_addr[8*lane +: 8] = lane_addr;
    assign cfg_wdata[32*lane +: 32] = lane_wdata;

    always_ff @(posedge core_clk) begin
      cfg_rdata_seen[32*lane +: 32] <= cfg_rdata[32*lane +: 32];
    end
  end

  // Table windows

  logic [31:0] table_low;
  logic        table_low_load;
  logic        table_low_clk;
  logic        table_issue;

  assign table_low_load = ~rst_n | (write_local & hit_table & ~reg_addr[0]);
  assign table_issue = (state == EXECUTE) & hit_table & ~(reg_write & ~reg_addr[0]);

  fhc_clkgate u_table_low_gate (
    .clk     (core_clk),
    .en      (table_low_load),
    .test_en (scan_en),
    .gclk    (table_low_clk)
  );

  always_ff @(posedge table_low_clk) begin
    if (!rst_n) begin
      table_low <= '0;
    end
    else begin
      table_low <= reg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tab_req <= 1'b0;
    end
    else begin
      tab_req <= table_issue;
    end
  end

  // The request fields stay valid until the answer, because the APB side holds them.
  assign tab_write = reg_write;
  assign tab_port = reg_addr[9:5];
  assign tab_symbol = reg_addr[4:1];
  assign tab_wdata = {reg_wdata, table_low};

  // Read the local registers

  logic [31:0] misc_rdata;
  logic [31:0] local_rdata;

  always_comb begin
    misc_rdata = '0;
    if (hit_id) begin
      misc_rdata = ID_VALUE;
    end
    if (hit_rl_ctrl) begin
      misc_rdata = {20'd0, rl_shift, rl_manual, 3'd0, rl_enable};
    end
    if (hit_rl_target) begin
      misc_rdata = {20'd0, rl_target};
    end
    if (hit_rl_status) begin
      misc_rdata = {4'd0, rl_backlog, 1'd0, rl_pages, 4'd0, rl_offset};
    end
    if (hit_qdrop) begin
      misc_rdata = count_value[{1'b0, reg_addr[1:0]}];
    end
    if (hit_frames) begin
      misc_rdata = count_value[4];
    end
  end

  always_comb begin
    local_rdata = misc_rdata;
    if (hit_eaxc) begin
      local_rdata = {16'd0, eaxc_id[16*port_index +: 16]};
    end
    if (hit_seq) begin
      local_rdata = {24'd0, seq_id[8*port_index +: 8]};
    end
  end

  // Answer the access

  logic [31:0] table_half;

  assign table_half = reg_addr[0] ? tab_rdata[63:32] : tab_rdata[31:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= (state == RESPOND)
               | ((state == WAIT_LANE) & (|cfg_ack_seen))
               | ((state == WAIT_TABLE) & tab_ack);
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      reg_err   <= ~mapped;
      reg_rdata <= reg_write ? 32'd0 : local_rdata;
    end
    else if (state == WAIT_LANE) begin
      reg_err   <= 1'b0;
      reg_rdata <= reg_write ? 32'd0 : cfg_rdata_seen[32*lane_index +: 32];
    end
    else if (state == WAIT_TABLE) begin
      reg_err   <= 1'b0;
      reg_rdata <= reg_write ? 32'd0 : table_half;
    end
  end

endmodule
