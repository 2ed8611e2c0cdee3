// AXI4-Stream output FIFO and stage

module top_axis (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         ax_wvalid,
  output logic         ax_wready,
  input  logic [127:0] ax_wdata,
  input  logic [15:0]  ax_wkeep,
  input  logic         ax_wlast,
  output logic         mac_in_reset,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  localparam int WIDTH = 145;

  // Reset both FIFO pointers from either side

  logic fifo_rst_n_in;
  logic write_rst_n;
  logic read_rst_n;
  logic stage_rst_n;

  assign fifo_rst_n_in = core_rst_n & mac_rst_n;

  fhc_rstsync u_write_rstsync (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  fhc_rstsync u_read_rstsync (
    .clk       (mac_clk),
    .rst_n_in  (fifo_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // The output stage stays out of the core reset so that it can close an open frame.
  fhc_rstsync u_stage_rstsync (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (stage_rst_n)
  );

  // Write side

  logic [3:0] read_gray;
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray_next;
  logic [3:0] read_gray_seen;
  logic       read_side_up;
  logic       write_side_up;
  logic       full_next;
  logic       push;
  logic       pop;

  fhc_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  fhc_sync u_read_up_sync (
    .clk (core_clk),
    .d   (read_rst_n),
    .q   (read_side_up)
  );

  assign push = ax_wvalid & ax_wready;
  assign write_bin_next = write_bin + {3'd0, push};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next = write_gray_next == {~read_gray_seen[3:2], read_gray_seen[1:0]};

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_bin     <= '0;
      write_gray    <= '0;
      write_side_up <= 1'b0;
      ax_wready     <= 1'b0;
    end
    else begin
      write_bin     <= write_bin_next;
      write_gray    <= write_gray_next;
      write_side_up <= read_side_up;
      ax_wready     <= write_side_up & read_side_up & ~full_next;
    end
  end

  assign mac_in_reset = ~write_side_up;

  // Store the beats, one clock gate per entry

  logic [WIDTH-1:0] entry [8];

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    fhc_clkgate u_gate (
      .clk     (core_clk),
      .en      (push & (write_bin[2:0] == 3'(index))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {ax_wlast, ax_wkeep, ax_wdata};
    end

    assign entry[index] = entry_value;
  end

  // Read side

  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [7:0] read_select;
  logic [3:0] write_gray_seen;
  logic       empty;
  logic       read_up;

  fhc_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (mac_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign read_bin_next = read_bin + 4'd1;

  // Keep a one-hot copy of the read index to drive an AND-OR read mux
  // The pointers take the read-side reset from read_up, the registered copy that the output stage
  // takes, so that a pop never sees pointers cleared a cycle before the stage sees the reset.
  always_ff @(posedge mac_clk) begin
    if (!read_up) begin
      read_bin    <= '0;
      read_gray   <= '0;
      read_select <= 8'd1;
    end
    else if (pop) begin
      read_bin    <= read_bin_next;
      read_gray   <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // Output stage

  logic             stage_free;
  logic             frame_open;
  logic             close_pending;
  logic             close_frame;
  logic             load;
  logic             load_clk;
  logic [WIDTH-1:0] head;

  // Register the read-side reset
  // The synchronizer clears at any moment of the cycle, so the read pointers, the stage's flops and
  // its clock gate take this copy to see the assertion at the same edge.
  always_ff @(posedge mac_clk) begin
    read_up <= read_rst_n;
  end

  assign stage_free = ~m_axis_tvalid | m_axis_tready;

  // Close a frame left open by a core reset with an empty tlast beat, because the reset has
  // emptied the FIFO and the rest of the frame will never come.
  assign close_frame = close_pending | (~read_up & frame_open);
  assign pop = stage_free & ~close_frame & ~empty & read_up;
  assign load = stage_free & (close_frame | pop);

  // Select the head entry, or all zeros for the closing beat
  always_comb begin
    head = '0;
    for (int index = 0; index < 8; index++) begin
      head = head | (entry[index] & {WIDTH{read_select[index] & ~close_frame}});
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!stage_rst_n) begin
      m_axis_tvalid <= 1'b0;
      frame_open    <= 1'b0;
      close_pending <= 1'b0;
    end
    else if (load) begin
      m_axis_tvalid <= 1'b1;
      frame_open    <= ~(head[144] | close_frame);
      close_pending <= 1'b0;
    end
    else begin
      close_pending <= close_frame;
      if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  fhc_clkgate u_load_gate (
    .clk     (mac_clk),
    .en      (load | ~stage_rst_n),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!stage_rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
    end
    else begin
      m_axis_tkeep <= head[143:128];
      m_axis_tlast <= head[144] | close_frame;
    end
  end

  always_ff @(posedge load_clk) begin
    m_axis_tdata <= head[127:0];
  end

endmodule
