// PRB buffer of the pool

module lane_pool_buffer #(
  parameter int BUFFER = 0
) (
  input  logic        core_clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [11:0] write_re_select,
  input  logic [31:0] write_iq,

  input  logic [4:0]  read_next_buf,
  input  logic [3:0]  read_next_re,
  output logic [31:0] read_data
);

  // RE slots, one clock gate each
  logic [11:0][31:0] slot;

  for (genvar re = 0; re < 12; re++) begin : g_slot
    logic        slot_clk;
    logic [31:0] value;

    fhc_clkgate u_slot_gate (
      .clk     (core_clk),
      .en      (write_enable & write_re_select[re]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= write_iq;
    end

    assign slot[re] = value;
  end

  // Decode the read select a cycle ahead
  // The select is registered here, beside the slots that it gates, so that the read cycle holds
  // only this buffer's 12-way mux and the OR of the buffers.
  logic [11:0] re_select;

  always_ff @(posedge core_clk) begin
    re_select <= (read_next_buf == 5'(BUFFER)) ? 12'd1 << read_next_re : '0;
  end

  // Read the selected slot, zero when the buffer is not read
  always_comb begin
    read_data = '0;
    for (int re = 0; re < 12; re++) begin
      read_data = read_data | (slot[re] & {32{re_select[re]}});
    end
  end

endmodule
