// APB3 slave and core crossing

module top_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata,
  input  logic        tab_written
);

  // APB side

  logic        request;
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_up;
  logic        ack_seen;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;
  logic        start;

  // Bring the core reset status and the acknowledge into apb_clk
  fhc_sync u_core_up_sync (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_up)
  );

  fhc_sync u_ack_sync (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = apb_paddr[1:0];

  // Start in the access phase once the previous handshake has returned to zero
  assign start = apb_psel & apb_penable & ~apb_pready & ~request & ~ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
    else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start && core_up) begin
        request <= 1'b1;
      end
      else if (start) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
      // Wait for the core's answer even when the core enters reset, because only the core side
      // knows whether a write has already reached its register or table row.
      else if (request && ack_seen) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= core_err;
        apb_prdata  <= core_rdata;
      end
    end
  end

  // Hold address and data for the core side
  always_ff @(posedge apb_clk) begin
    if (start && core_up) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[15:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // Core side

  logic rst_n_q;
  logic request_seen;
  logic busy;
  logic withdrawn;
  logic written;
  logic accept;

  // Register the synchronized reset once. It falls at any point of a core_clk cycle, and the
  // registers of the answer below must all take it at the same edge.
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  fhc_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign accept = request_seen & ~busy & ~core_ack;

  // Answer every request seen during the core reset and keep an acknowledge already given, so
  // that the APB side never ends an access on the reset alone.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      busy      <= 1'b0;
      withdrawn <= 1'b0;
      core_ack  <= request_seen;
      reg_req   <= 1'b0;
    end
    else begin
      reg_req <= accept;
      if (accept) begin
        busy      <= 1'b1;
        withdrawn <= 1'b0;
      end
      else if (busy && !request_seen) begin
        withdrawn <= 1'b1;
      end
      // Acknowledge only a request that stayed raised. One withdrawn by an APB reset completes
      // silently, so that a new request raised meanwhile never takes its answer.
      if (reg_ack) begin
        busy     <= 1'b0;
        core_ack <= request_seen & ~withdrawn;
      end
      else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Capture the held request
  always_ff @(posedge core_clk) begin
    if (accept) begin
      reg_write <= hold_write;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // Note the SRAM cycle of a table write
  always_ff @(posedge core_clk) begin
    if (accept) begin
      written <= 1'b0;
    end
    else if (tab_written) begin
      written <= 1'b1;
    end
  end

  // Hold the answer until the handshake ends
  // An access that the reset cuts short ends with an error, except a table write whose SRAM cycle
  // has been made, because the row keeps the new value through the reset. The SRAM pins count as
  // they are at this edge too, since top_ctab can take the reset an edge after rst_n_q does.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      if (!core_ack) begin
        core_err   <= ~(busy & ~withdrawn & (written | tab_written));
        core_rdata <= '0;
      end
    end
    else if (reg_ack) begin
      core_err   <= reg_err;
      core_rdata <= reg_rdata;
    end
  end

endmodule
