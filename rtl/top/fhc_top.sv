// Fronthaul compressor top

module fhc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dfe_clk0,
  input  logic         dfe_clk1,
  input  logic         dfe_clk2,
  input  logic         dfe_clk3,
  input  logic         dfe_rst_n0,
  input  logic         dfe_rst_n1,
  input  logic         dfe_rst_n2,
  input  logic         dfe_rst_n3,
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         dfe0_valid,
  input  logic [63:0]  dfe0_data,
  input  logic [3:0]   dfe0_port,
  input  logic         dfe0_sos,
  input  logic [21:0]  dfe0_time,
  input  logic         dfe1_valid,
  input  logic [63:0]  dfe1_data,
  input  logic [3:0]   dfe1_port,
  input  logic         dfe1_sos,
  input  logic [21:0]  dfe1_time,
  input  logic         dfe2_valid,
  input  logic [63:0]  dfe2_data,
  input  logic [3:0]   dfe2_port,
  input  logic         dfe2_sos,
  input  logic [21:0]  dfe2_time,
  input  logic         dfe3_valid,
  input  logic [63:0]  dfe3_data,
  input  logic [3:0]   dfe3_port,
  input  logic         dfe3_sos,
  input  logic [21:0]  dfe3_time,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [76:0]  scan_in,
  output logic [76:0]  scan_out
);

  // Reset synchronizers

  logic rst_n;
  logic apb_rst_sync_n;

  fhc_rstsync u_core_rstsync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  fhc_rstsync u_apb_rstsync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Lanes

  logic [3:0]   lane_q_valid;
  logic [7:0]   lane_q_kind;
  logic [11:0]  lane_q_port;
  logic [255:0] lane_q_data;
  logic [3:0]   lane_sec_req;
  logic [11:0]  lane_sec_port;
  logic [15:0]  lane_sec_symbol;
  logic [3:0]   lane_sec_parity;
  logic [3:0]   lane_sec_rvalid;
  logic [11:0]  lane_sec_rport;
  logic [3:0]   lane_sec_rparity;
  logic [255:0] lane_sec_rdata;
  logic [15:0]  lane_rl_offset;
  logic [3:0]   lane_cfg_req;
  logic [3:0]   lane_cfg_write;
  logic [31:0]  lane_cfg_addr;
  logic [127:0] lane_cfg_wdata;
  logic [3:0]   lane_cfg_ack;
  logic [127:0] lane_cfg_rdata;

  fhc_lane u_lane0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_clk     (dfe_clk0),
    .dfe_rst_n   (dfe_rst_n0),
    .dfe_valid   (dfe0_valid),
    .dfe_data    (dfe0_data),
    .dfe_port    (dfe0_port),
    .dfe_sos     (dfe0_sos),
    .dfe_time    (dfe0_time),
    .q_valid     (lane_q_valid[0]),
    .q_kind      (lane_q_kind[1:0]),
    .q_port      (lane_q_port[2:0]),
    .q_data      (lane_q_data[63:0]),
    .sec_req     (lane_sec_req[0]),
    .sec_port    (lane_sec_port[2:0]),
    .sec_symbol  (lane_sec_symbol[3:0]),
    .sec_parity  (lane_sec_parity[0]),
    .sec_rvalid  (lane_sec_rvalid[0]),
    .sec_rport   (lane_sec_rport[2:0]),
    .sec_rparity (lane_sec_rparity[0]),
    .sec_rdata   (lane_sec_rdata[63:0]),
    .rl_offset   (lane_rl_offset[3:0]),
    .cfg_req     (lane_cfg_req[0]),
    .cfg_write   (lane_cfg_write[0]),
    .cfg_addr    (lane_cfg_addr[7:0]),
    .cfg_wdata   (lane_cfg_wdata[31:0]),
    .cfg_ack     (lane_cfg_ack[0]),
    .cfg_rdata   (lane_cfg_rdata[31:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );
  fhc_lane u_lane1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_clk     (dfe_clk1),
    .dfe_rst_n   (dfe_rst_n1),
    .dfe_valid   (dfe1_valid),
    .dfe_data    (dfe1_data),
    .dfe_port    (dfe1_port),
    .dfe_sos     (dfe1_sos),
    .dfe_time    (dfe1_time),
    .q_valid     (lane_q_valid[1]),
    .q_kind      (lane_q_kind[3:2]),
    .q_port      (lane_q_port[5:3]),
    .q_data      (lane_q_data[127:64]),
    .sec_req     (lane_sec_req[1]),
    .sec_port    (lane_sec_port[5:3]),
    .sec_symbol  (lane_sec_symbol[7:4]),
    .sec_parity  (lane_sec_parity[1]),
    .sec_rvalid  (lane_sec_rvalid[1]),
    .sec_rport   (lane_sec_rport[5:3]),
    .sec_rparity (lane_sec_rparity[1]),
    .sec_rdata   (lane_sec_rdata[127:64]),
    .rl_offset   (lane_rl_offset[7:4]),
    .cfg_req     (lane_cfg_req[1]),
    .cfg_write   (lane_cfg_write[1]),
    .cfg_addr    (lane_cfg_addr[15:8]),
    .cfg_wdata   (lane_cfg_wdata[63:32]),
    .cfg_ack     (lane_cfg_ack[1]),
    .cfg_rdata   (lane_cfg_rdata[63:32]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );
  fhc_lane u_lane2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_clk     (dfe_clk2),
    .dfe_rst_n   (dfe_rst_n2),
    .dfe_valid   (dfe2_valid),
    .dfe_data    (dfe2_data),
    .dfe_port    (dfe2_port),
    .dfe_sos     (dfe2_sos),
    .dfe_time    (dfe2_time),
    .q_valid     (lane_q_valid[2]),
    .q_kind      (lane_q_kind[5:4]),
    .q_port      (lane_q_port[8:6]),
    .q_data      (lane_q_data[191:128]),
    .sec_req     (lane_sec_req[2]),
    .sec_port    (lane_sec_port[8:6]),
    .sec_symbol  (lane_sec_symbol[11:8]),
    .sec_parity  (lane_sec_parity[2]),
    .sec_rvalid  (lane_sec_rvalid[2]),
    .sec_rport   (lane_sec_rport[8:6]),
    .sec_rparity (lane_sec_rparity[2]),
    .sec_rdata   (lane_sec_rdata[191:128]),
    .rl_offset   (lane_rl_offset[11:8]),
    .cfg_req     (lane_cfg_req[2]),
    .cfg_write   (lane_cfg_write[2]),
    .cfg_addr    (lane_cfg_addr[23:16]),
    .cfg_wdata   (lane_cfg_wdata[95:64]),
    .cfg_ack     (lane_cfg_ack[2]),
    .cfg_rdata   (lane_cfg_rdata[95:64]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );
  fhc_lane u_lane3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_clk     (dfe_clk3),
    .dfe_rst_n   (dfe_rst_n3),
    .dfe_valid   (dfe3_valid),
    .dfe_data    (dfe3_data),
    .dfe_port    (dfe3_port),
    .dfe_sos     (dfe3_sos),
    .dfe_time    (dfe3_time),
    .q_valid     (lane_q_valid[3]),
    .q_kind      (lane_q_kind[7:6]),
    .q_port      (lane_q_port[11:9]),
    .q_data      (lane_q_data[255:192]),
    .sec_req     (lane_sec_req[3]),
    .sec_port    (lane_sec_port[11:9]),
    .sec_symbol  (lane_sec_symbol[15:12]),
    .sec_parity  (lane_sec_parity[3]),
    .sec_rvalid  (lane_sec_rvalid[3]),
    .sec_rport   (lane_sec_rport[11:9]),
    .sec_rparity (lane_sec_rparity[3]),
    .sec_rdata   (lane_sec_rdata[255:192]),
    .rl_offset   (lane_rl_offset[15:12]),
    .cfg_req     (lane_cfg_req[3]),
    .cfg_write   (lane_cfg_write[3]),
    .cfg_addr    (lane_cfg_addr[31:24]),
    .cfg_wdata   (lane_cfg_wdata[127:96]),
    .cfg_ack     (lane_cfg_ack[3]),
    .cfg_rdata   (lane_cfg_rdata[127:96]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  // Tie off the top's own chains, because the flow stitches them at scan insertion
  logic [12:0] unused_scan_in;

  assign unused_scan_in = scan_in[76:64];
  assign scan_out[76:64] = '0;

  // Queue SRAMs, two per lane

  logic [7:0]    qram_ce;
  logic [7:0]    qram_we;
  logic [63:0]   qram_addr;
  logic [1023:0] qram_wdata;
  logic [1023:0] qram_rdata;

  fhc_sram_256x128 u_qram0 (
    .clk   (core_clk),
    .ce    (qram_ce[0]),
    .we    (qram_we[0]),
    .addr  (qram_addr[7:0]),
    .wdata (qram_wdata[127:0]),
    .rdata (qram_rdata[127:0])
  );
  fhc_sram_256x128 u_qram1 (
    .clk   (core_clk),
    .ce    (qram_ce[1]),
    .we    (qram_we[1]),
    .addr  (qram_addr[15:8]),
    .wdata (qram_wdata[255:128]),
    .rdata (qram_rdata[255:128])
  );
  fhc_sram_256x128 u_qram2 (
    .clk   (core_clk),
    .ce    (qram_ce[2]),
    .we    (qram_we[2]),
    .addr  (qram_addr[23:16]),
    .wdata (qram_wdata[383:256]),
    .rdata (qram_rdata[383:256])
  );
  fhc_sram_256x128 u_qram3 (
    .clk   (core_clk),
    .ce    (qram_ce[3]),
    .we    (qram_we[3]),
    .addr  (qram_addr[31:24]),
    .wdata (qram_wdata[511:384]),
    .rdata (qram_rdata[511:384])
  );
  fhc_sram_256x128 u_qram4 (
    .clk   (core_clk),
    .ce    (qram_ce[4]),
    .we    (qram_we[4]),
    .addr  (qram_addr[39:32]),
    .wdata (qram_wdata[639:512]),
    .rdata (qram_rdata[639:512])
  );
  fhc_sram_256x128 u_qram5 (
    .clk   (core_clk),
    .ce    (qram_ce[5]),
    .we    (qram_we[5]),
    .addr  (qram_addr[47:40]),
    .wdata (qram_wdata[767:640]),
    .rdata (qram_rdata[767:640])
  );
  fhc_sram_256x128 u_qram6 (
    .clk   (core_clk),
    .ce    (qram_ce[6]),
    .we    (qram_we[6]),
    .addr  (qram_addr[55:48]),
    .wdata (qram_wdata[895:768]),
    .rdata (qram_rdata[895:768])
  );
  fhc_sram_256x128 u_qram7 (
    .clk   (core_clk),
    .ce    (qram_ce[7]),
    .we    (qram_we[7]),
    .addr  (qram_addr[63:56]),
    .wdata (qram_wdata[1023:896]),
    .rdata (qram_rdata[1023:896])
  );

  // Section-table SRAMs

  logic [1:0]   ctab_ce;
  logic [1:0]   ctab_we;
  logic [15:0]  ctab_addr;
  logic [127:0] ctab_wdata;
  logic [127:0] ctab_rdata;

  fhc_sram_256x64 u_ctab0 (
    .clk   (core_clk),
    .ce    (ctab_ce[0]),
    .we    (ctab_we[0]),
    .addr  (ctab_addr[7:0]),
    .wdata (ctab_wdata[63:0]),
    .rdata (ctab_rdata[63:0])
  );
  fhc_sram_256x64 u_ctab1 (
    .clk   (core_clk),
    .ce    (ctab_ce[1]),
    .we    (ctab_we[1]),
    .addr  (ctab_addr[15:8]),
    .wdata (ctab_wdata[127:64]),
    .rdata (ctab_rdata[127:64])
  );

  // Queue, framer and rate loop

  logic [3:0]   ev_qdrop;
  logic [3:0]   commit_valid;
  logic [23:0]  commit_beats;
  logic [27:0]  pages_used;
  logic [3:0]   queue_valid;
  logic [23:0]  queue_page;
  logic         queue_pop;
  logic [1:0]   queue_pop_lane;
  logic         read_request;
  logic [1:0]   read_lane;
  logic [5:0]   read_page;
  logic [2:0]   read_entry;
  logic         read_grant;
  logic [127:0] read_data;
  logic         free_valid;
  logic [1:0]   free_lane;
  logic [5:0]   free_page;
  logic         ax_wvalid;
  logic         ax_wready;
  logic [127:0] ax_wdata;
  logic [15:0]  ax_wkeep;
  logic         ax_wlast;
  logic [511:0] eaxc_id;
  logic [255:0] seq_id;
  logic         seq_inc;
  logic [4:0]   seq_inc_port;
  logic         mac_in_reset;
  logic         ev_frame;
  logic         ev_beat;
  logic         rl_enable;
  logic [3:0]   rl_manual;
  logic [3:0]   rl_shift;
  logic [11:0]  rl_target;
  logic [3:0]   rl_offset;
  logic [11:0]  rl_backlog;
  logic [6:0]   rl_pages;

  top_qmgr u_qmgr (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .q_valid        (lane_q_valid),
    .q_kind         (lane_q_kind),
    .q_port         (lane_q_port),
    .q_data         (lane_q_data),
    .qram_ce        (qram_ce),
    .qram_we        (qram_we),
    .qram_addr      (qram_addr),
    .qram_wdata     (qram_wdata),
    .qram_rdata     (qram_rdata),
    .ev_qdrop       (ev_qdrop),
    .commit_valid   (commit_valid),
    .commit_beats   (commit_beats),
    .pages_used     (pages_used),
    .queue_valid    (queue_valid),
    .queue_page     (queue_page),
    .queue_pop      (queue_pop),
    .queue_pop_lane (queue_pop_lane),
    .read_request   (read_request),
    .read_lane      (read_lane),
    .read_page      (read_page),
    .read_entry     (read_entry),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .free_valid     (free_valid),
    .free_lane      (free_lane),
    .free_page      (free_page)
  );

  top_framer u_framer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .queue_valid    (queue_valid),
    .queue_page     (queue_page),
    .queue_pop      (queue_pop),
    .queue_pop_lane (queue_pop_lane),
    .read_request   (read_request),
    .read_lane      (read_lane),
    .read_page      (read_page),
    .read_entry     (read_entry),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .free_valid     (free_valid),
    .free_lane      (free_lane),
    .free_page      (free_page),
    .ax_wvalid      (ax_wvalid),
    .ax_wready      (ax_wready),
    .ax_wdata       (ax_wdata),
    .ax_wkeep       (ax_wkeep),
    .ax_wlast       (ax_wlast),
    .eaxc_id        (eaxc_id),
    .seq_id         (seq_id),
    .seq_inc        (seq_inc),
    .seq_inc_port   (seq_inc_port),
    .mac_in_reset   (mac_in_reset),
    .ev_frame       (ev_frame),
    .ev_beat        (ev_beat)
  );

  top_rate u_rate (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .commit_valid (commit_valid),
    .commit_beats (commit_beats),
    .ev_beat      (ev_beat),
    .pages_used   (pages_used),
    .rl_enable    (rl_enable),
    .rl_manual    (rl_manual),
    .rl_shift     (rl_shift),
    .rl_target    (rl_target),
    .rl_offset    (rl_offset),
    .rl_backlog   (rl_backlog),
    .rl_pages     (rl_pages)
  );

  // Register the offset towards the lanes
  logic [3:0] lane_offset;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_offset <= '0;
    end
    else begin
      lane_offset <= rl_offset;
    end
  end

  assign lane_rl_offset = {4{lane_offset}};

  // Output stream

  top_axis u_axis (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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

  // Registers and section table

  logic         reg_req;
  logic         reg_write;
  logic [13:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         tab_req;
  logic         tab_write;
  logic [4:0]   tab_port;
  logic [3:0]   tab_symbol;
  logic [63:0]  tab_wdata;
  logic         tab_ack;
  logic [63:0]  tab_rdata;
  logic         tab_written;

  // Report a row write as the SRAM takes it. The enables are separate registers, which can take
  // the reset's fall at different edges.
  assign tab_written = |(ctab_ce & ctab_we);

  top_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .reg_rdata   (reg_rdata),
    .tab_written (tab_written)
  );

  top_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .rl_enable    (rl_enable),
    .rl_manual    (rl_manual),
    .rl_shift     (rl_shift),
    .rl_target    (rl_target),
    .rl_offset    (rl_offset),
    .rl_backlog   (rl_backlog),
    .rl_pages     (rl_pages),
    .ev_qdrop     (ev_qdrop),
    .ev_frame     (ev_frame),
    .eaxc_id      (eaxc_id),
    .seq_id       (seq_id),
    .seq_inc      (seq_inc),
    .seq_inc_port (seq_inc_port),
    .cfg_req      (lane_cfg_req),
    .cfg_write    (lane_cfg_write),
    .cfg_addr     (lane_cfg_addr),
    .cfg_wdata    (lane_cfg_wdata),
    .cfg_ack      (lane_cfg_ack),
    .cfg_rdata    (lane_cfg_rdata),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_port     (tab_port),
    .tab_symbol   (tab_symbol),
    .tab_wdata    (tab_wdata),
    .tab_ack      (tab_ack),
    .tab_rdata    (tab_rdata)
  );

  top_ctab u_ctab (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sec_req     (lane_sec_req),
    .sec_port    (lane_sec_port),
    .sec_symbol  (lane_sec_symbol),
    .sec_parity  (lane_sec_parity),
    .sec_rvalid  (lane_sec_rvalid),
    .sec_rport   (lane_sec_rport),
    .sec_rparity (lane_sec_rparity),
    .sec_rdata   (lane_sec_rdata),
    .tab_req     (tab_req),
    .tab_write   (tab_write),
    .tab_port    (tab_port),
    .tab_symbol  (tab_symbol),
    .tab_wdata   (tab_wdata),
    .tab_ack     (tab_ack),
    .tab_rdata   (tab_rdata),
    .ctab_ce     (ctab_ce),
    .ctab_we     (ctab_we),
    .ctab_addr   (ctab_addr),
    .ctab_wdata  (ctab_wdata),
    .ctab_rdata  (ctab_rdata)
  );

endmodule
