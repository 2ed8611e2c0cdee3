// Compression lane

module fhc_lane #(
  parameter int LANE_PORTS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,

  input  logic        dfe_valid,
  input  logic [63:0] dfe_data,
  input  logic [3:0]  dfe_port,
  input  logic        dfe_sos,
  input  logic [21:0] dfe_time,

  output logic        q_valid,
  output logic [1:0]  q_kind,
  output logic [2:0]  q_port,
  output logic [63:0] q_data,

  output logic        sec_req,
  output logic [2:0]  sec_port,
  output logic [3:0]  sec_symbol,
  output logic        sec_parity,
  input  logic        sec_rvalid,
  input  logic [2:0]  sec_rport,
  input  logic        sec_rparity,
  input  logic [63:0] sec_rdata,

  input  logic [3:0]  rl_offset,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORT_BITS = $clog2(LANE_PORTS);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Scan inputs and row bits 63:43 have no load in RTL
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, sec_rdata[63:43]};

  // Core reset
  logic rst_n;

  fhc_rstsync u_core_rstsync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Register the section-table answer and the rate-loop offset
  logic        answer_valid;
  logic [2:0]  answer_port;
  logic        answer_parity;
  logic [42:0] answer_row;
  logic [3:0]  offset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      offset <= 4'd0;
    end
    else begin
      answer_valid <= sec_rvalid;
      offset <= rl_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_port <= sec_rport;
    answer_parity <= sec_rparity;
    answer_row <= sec_rdata[42:0];
  end

  // Input and crossing
  logic        fifo_valid;
  logic [90:0] fifo_word;
  logic        fifo_pop;
  logic        dfe_reset_event;
  logic        ev_fifo_ovf;

  lane_rx u_rx (
    .dfe_clk         (dfe_clk),
    .dfe_rst_n       (dfe_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .dfe_valid       (dfe_valid),
    .dfe_data        (dfe_data),
    .dfe_port        (dfe_port),
    .dfe_sos         (dfe_sos),
    .dfe_time        (dfe_time),
    .fifo_valid      (fifo_valid),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .dfe_reset_event (dfe_reset_event),
    .ev_fifo_ovf     (ev_fifo_ovf)
  );

  // Unpacking and the table requests
  logic [LANE_PORTS-1:0]   enable;
  logic [2*LANE_PORTS-1:0] entry_busy;
  logic                    claim_valid;
  logic [PORT_BITS-1:0]    claim_port;
  logic                    claim_parity;
  logic [21:0]             claim_time;
  logic                    item_valid;
  logic                    item_close;
  logic [PORT_BITS-1:0]    item_port;
  logic                    item_parity;
  logic [8:0]              item_prb;
  logic [3:0]              item_re;
  logic                    item_sos;
  logic [31:0]             item_iq;
  logic                    ev_badport;
  logic                    ev_sos_overrun;

  lane_unpack #(
    .LANE_PORTS (LANE_PORTS)
  ) u_unpack (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .dfe_reset_event (dfe_reset_event),
    .enable          (enable),
    .entry_busy      (entry_busy),
    .sec_req         (sec_req),
    .sec_port        (sec_port),
    .sec_symbol      (sec_symbol),
    .sec_parity      (sec_parity),
    .claim_valid     (claim_valid),
    .claim_port      (claim_port),
    .claim_parity    (claim_parity),
    .claim_time      (claim_time),
    .item_valid      (item_valid),
    .item_close      (item_close),
    .item_port       (item_port),
    .item_parity     (item_parity),
    .item_prb        (item_prb),
    .item_re         (item_re),
    .item_sos        (item_sos),
    .item_iq         (item_iq),
    .ev_badport      (ev_badport),
    .ev_sos_overrun  (ev_sos_overrun)
  );

  // Energy and muting
  logic [11:0]              check_remask;
  logic [8:0]               check_start;
  logic [8:0]               check_last;
  logic                     check_empty;
  logic [32*LANE_PORTS-1:0] noise_floor;
  logic [5*LANE_PORTS-1:0]  grant;
  logic                     muted_valid;
  logic                     muted_close;
  logic [PORT_BITS-1:0]     muted_port;
  logic                     muted_parity;
  logic [8:0]               muted_prb;
  logic [3:0]               muted_re;
  logic                     muted_sos;
  logic                     muted_keep;
  logic                     muted_last;
  logic                     muted_empty;
  logic [31:0]              muted_iq;
  logic [31:0]              muted_energy;
  logic [14:0]              muted_peak;

  lane_energy #(
    .LANE_PORTS (LANE_PORTS)
  ) u_energy (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_close   (item_close),
    .item_port    (item_port),
    .item_parity  (item_parity),
    .item_prb     (item_prb),
    .item_re      (item_re),
    .item_sos     (item_sos),
    .item_iq      (item_iq),
    .check_remask (check_remask),
    .check_start  (check_start),
    .check_last   (check_last),
    .check_empty  (check_empty),
    .noise_floor  (noise_floor),
    .out_valid    (muted_valid),
    .out_close    (muted_close),
    .out_port     (muted_port),
    .out_parity   (muted_parity),
    .out_prb      (muted_prb),
    .out_re       (muted_re),
    .out_sos      (muted_sos),
    .out_keep     (muted_keep),
    .out_last     (muted_last),
    .out_empty    (muted_empty),
    .out_iq       (muted_iq),
    .out_energy   (muted_energy),
    .out_peak     (muted_peak)
  );

  // Staging
  logic        tok_valid;
  logic        tok_ready;
  logic        tok_marker;
  logic [2:0]  tok_port;
  logic        tok_parity;
  logic [4:0]  tok_buf;
  logic [8:0]  tok_prb;
  logic [34:0] tok_energy;
  logic [14:0] tok_peak;
  logic        tok_last;
  logic [4:0]  pool_rd_next_buf;
  logic [3:0]  pool_rd_next_re;
  logic [31:0] pool_rd_data;
  logic        pool_free;
  logic [4:0]  pool_free_buf;
  logic [2:0]  ent_port;
  logic        ent_parity;
  logic [11:0] ent_section_id;
  logic [21:0] ent_time;
  logic        rel_valid;
  logic [2:0]  rel_port;
  logic        rel_parity;

  lane_stage #(
    .LANE_PORTS (LANE_PORTS)
  ) u_stage (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (muted_valid),
    .in_close         (muted_close),
    .in_port          (muted_port),
    .in_parity        (muted_parity),
    .in_prb           (muted_prb),
    .in_re            (muted_re),
    .in_sos           (muted_sos),
    .in_keep          (muted_keep),
    .in_last          (muted_last),
    .in_empty         (muted_empty),
    .in_iq            (muted_iq),
    .in_energy        (muted_energy),
    .in_peak          (muted_peak),
    .check_port       (item_port),
    .check_parity     (item_parity),
    .check_remask     (check_remask),
    .check_start      (check_start),
    .check_last       (check_last),
    .check_empty      (check_empty),
    .claim_valid      (claim_valid),
    .claim_port       (claim_port),
    .claim_parity     (claim_parity),
    .claim_time       (claim_time),
    .answer_valid     (answer_valid),
    .answer_port      (answer_port),
    .answer_parity    (answer_parity),
    .answer_row       (answer_row),
    .entry_busy       (entry_busy),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_marker       (tok_marker),
    .tok_port         (tok_port),
    .tok_parity       (tok_parity),
    .tok_buf          (tok_buf),
    .tok_prb          (tok_prb),
    .tok_energy       (tok_energy),
    .tok_peak         (tok_peak),
    .tok_last         (tok_last),
    .pool_rd_next_buf (pool_rd_next_buf),
    .pool_rd_next_re  (pool_rd_next_re),
    .pool_rd_data     (pool_rd_data),
    .pool_free        (pool_free),
    .pool_free_buf    (pool_free_buf),
    .ent_port         (ent_port),
    .ent_parity       (ent_parity),
    .ent_section_id   (ent_section_id),
    .ent_time         (ent_time),
    .rel_valid        (rel_valid),
    .rel_port         (rel_port),
    .rel_parity       (rel_parity)
  );

  // Width selection
  logic        job_valid;
  logic        job_ready;
  logic        job_marker;
  logic [2:0]  job_port;
  logic        job_parity;
  logic [4:0]  job_buf;
  logic [8:0]  job_prb;
  logic [14:0] job_peak;
  logic [4:0]  job_width;
  logic        job_start;
  logic        job_new_run;
  logic        job_close_before;
  logic        job_close_after;
  logic        job_release;

  lane_widthsel #(
    .LANE_PORTS (LANE_PORTS)
  ) u_widthsel (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_marker       (tok_marker),
    .tok_port         (tok_port),
    .tok_parity       (tok_parity),
    .tok_buf          (tok_buf),
    .tok_prb          (tok_prb),
    .tok_energy       (tok_energy),
    .tok_peak         (tok_peak),
    .tok_last         (tok_last),
    .rl_offset        (offset),
    .noise_floor      (noise_floor),
    .grant            (grant),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_marker       (job_marker),
    .job_port         (job_port),
    .job_parity       (job_parity),
    .job_buf          (job_buf),
    .job_prb          (job_prb),
    .job_peak         (job_peak),
    .job_width        (job_width),
    .job_start        (job_start),
    .job_new_run      (job_new_run),
    .job_close_before (job_close_before),
    .job_close_after  (job_close_after),
    .job_release      (job_release)
  );

  // Block floating point
  logic        re_valid;
  logic        re_marker;
  logic [2:0]  re_port;
  logic        re_parity;
  logic        re_first;
  logic        re_last;
  logic [8:0]  re_prb;
  logic [4:0]  re_width;
  logic [3:0]  re_exponent;
  logic        re_start;
  logic        re_new_run;
  logic        re_close_before;
  logic        re_close_after;
  logic        re_release;
  logic [15:0] re_i;
  logic [15:0] re_q;

  lane_bfp u_bfp (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_marker       (job_marker),
    .job_port         (job_port),
    .job_parity       (job_parity),
    .job_buf          (job_buf),
    .job_prb          (job_prb),
    .job_peak         (job_peak),
    .job_width        (job_width),
    .job_start        (job_start),
    .job_new_run      (job_new_run),
    .job_close_before (job_close_before),
    .job_close_after  (job_close_after),
    .job_release      (job_release),
    .pool_rd_next_buf (pool_rd_next_buf),
    .pool_rd_next_re  (pool_rd_next_re),
    .pool_rd_data     (pool_rd_data),
    .pool_free        (pool_free),
    .pool_free_buf    (pool_free_buf),
    .re_valid         (re_valid),
    .re_marker        (re_marker),
    .re_port          (re_port),
    .re_parity        (re_parity),
    .re_first         (re_first),
    .re_last          (re_last),
    .re_prb           (re_prb),
    .re_width         (re_width),
    .re_exponent      (re_exponent),
    .re_start         (re_start),
    .re_new_run       (re_new_run),
    .re_close_before  (re_close_before),
    .re_close_after   (re_close_after),
    .re_release       (re_release),
    .re_i             (re_i),
    .re_q             (re_q)
  );

  // Packing
  logic ev_prb;

  lane_packer #(
    .LANE_PORTS (LANE_PORTS)
  ) u_packer (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_marker       (re_marker),
    .re_port         (re_port),
    .re_parity       (re_parity),
    .re_first        (re_first),
    .re_last         (re_last),
    .re_prb          (re_prb),
    .re_width        (re_width),
    .re_exponent     (re_exponent),
    .re_start        (re_start),
    .re_new_run      (re_new_run),
    .re_close_before (re_close_before),
    .re_close_after  (re_close_after),
    .re_release      (re_release),
    .re_i            (re_i),
    .re_q            (re_q),
    .ent_port        (ent_port),
    .ent_parity      (ent_parity),
    .ent_section_id  (ent_section_id),
    .ent_time        (ent_time),
    .rel_valid       (rel_valid),
    .rel_port        (rel_port),
    .rel_parity      (rel_parity),
    .q_valid         (q_valid),
    .q_kind          (q_kind),
    .q_port          (q_port),
    .q_data          (q_data),
    .ev_prb          (ev_prb)
  );

  // Registers and counters
  lane_regs #(
    .LANE_PORTS (LANE_PORTS)
  ) u_regs (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .noise_floor    (noise_floor),
    .grant          (grant),
    .enable         (enable),
    .ev_fifo_ovf    (ev_fifo_ovf),
    .ev_badport     (ev_badport),
    .ev_sos_overrun (ev_sos_overrun),
    .ev_prb         (ev_prb)
  );

endmodule
