// DFE input and clock crossing

module lane_rx (
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        dfe_valid,
  input  logic [63:0] dfe_data,
  input  logic [3:0]  dfe_port,
  input  logic        dfe_sos,
  input  logic [21:0] dfe_time,

  output logic        fifo_valid,
  output logic [90:0] fifo_word,
  input  logic        fifo_pop,

  output logic        dfe_reset_event,
  output logic        ev_fifo_ovf
);

  localparam int DEPTH = 8;

  // Reset synchronizers on both sides
  logic dfe_reset_n;
  logic core_reset_dfe_n;
  logic dfe_reset_core_n;

  fhc_rstsync u_dfe_rstsync (
    .clk       (dfe_clk),
    .rst_n_in  (dfe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dfe_reset_n)
  );

  fhc_rstsync u_core_rstsync_dfe (
    .clk       (dfe_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_dfe_n)
  );

  fhc_rstsync u_dfe_rstsync_core (
    .clk       (core_clk),
    .rst_n_in  (dfe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dfe_reset_core_n)
  );

  // Either reset clears both pointers
  // The read side takes the DFE reset from dfe_up_seen, a copy registered once more in core_clk,
  // because the synchronizer's output falls at any moment of the cycle and the read flops must
  // all see the assertion at the same edge.
  logic write_rst_n;
  logic read_rst_n;
  logic dfe_up_seen;

  assign write_rst_n = dfe_reset_n & core_reset_dfe_n;
  assign read_rst_n = rst_n & dfe_up_seen;

  // DFE input registers
  logic        in_valid;
  logic [90:0] in_word;

  always_ff @(posedge dfe_clk) begin
    if (!dfe_reset_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= dfe_valid;
    end
  end

  always_ff @(posedge dfe_clk) begin
    in_word <= {dfe_time, dfe_sos, dfe_port, dfe_data};
  end

  // Bring the read side state into dfe_clk
  logic       read_ready;
  logic       read_ready_dfe;
  logic [3:0] read_gray;
  logic [3:0] read_gray_dfe;

  fhc_sync #(.WIDTH(1)) u_sync_read_ready (
    .clk (dfe_clk),
    .d   (read_ready),
    .q   (read_ready_dfe)
  );

  fhc_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk (dfe_clk),
    .d   (read_gray),
    .q   (read_gray_dfe)
  );

  // Write side
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic       write_open;
  logic       full;
  logic       write_word;
  logic       overflow_toggle;

  assign write_open = write_rst_n & read_ready_dfe;
  assign full = write_gray == {~read_gray_dfe[3:2], read_gray_dfe[1:0]};
  assign write_word = in_valid & write_open & ~full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge dfe_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end
    else begin
      if (write_word) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (in_valid & write_open & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Storage, one clock gate per entry
  logic [DEPTH-1:0][90:0] memory;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    fhc_clkgate u_gate (
      .clk     (dfe_clk),
      .en      (write_word & (write_bin[2:0] == entry[2:0])),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [90:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_word;
    end

    assign memory[entry] = stored;
  end

  // Bring the write side state into core_clk
  logic [3:0] write_gray_core;
  logic       overflow_toggle_core;

  fhc_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  fhc_sync #(.WIDTH(1)) u_sync_overflow (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  // Read side
  logic [3:0]       read_bin;
  logic [3:0]       read_bin_next;
  logic [DEPTH-1:0] read_select;

  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_ready <= 1'b0;
      read_bin <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end
    else begin
      read_ready <= 1'b1;
      if (fifo_pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  assign fifo_valid = read_ready & (read_gray != write_gray_core);

  // Select the head entry with a one-hot pointer to keep the crossing path short
  always_comb begin
    fifo_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fifo_word = fifo_word | (memory[entry] & {91{read_select[entry]}});
    end
  end

  // Count overflows once the read side is up
  // The previous value is tracked through reset, so the toggle's own reset never counts.
  logic overflow_seen;

  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_fifo_ovf <= 1'b0;
    end
    else begin
      ev_fifo_ovf <= read_ready & (overflow_toggle_core ^ overflow_seen);
    end
  end

  // Flag the start of a DFE reset
  // The synchronizer clears at any moment of the cycle, so only dfe_up_seen samples it and the
  // event is formed from registered values to avoid two flops taking the fall at different edges.
  logic dfe_up_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dfe_up_seen <= 1'b0;
      dfe_up_last <= 1'b0;
      dfe_reset_event <= 1'b0;
    end
    else begin
      dfe_up_seen <= dfe_reset_core_n;
      dfe_up_last <= dfe_up_seen;
      dfe_reset_event <= dfe_up_last & ~dfe_up_seen;
    end
  end

endmodule
