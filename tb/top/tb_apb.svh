// APB3 master

localparam int APB_TIMEOUT_CYCLES = 2000;

// Register images kept by the bench for frame checks
logic [15:0] eaxc_of [PORTS];
logic [7:0]  seq_next [PORTS];
bit          seq_known [PORTS];

// A SEQ_ID write made while the port's frames flow: frames already started keep
// counting the old values, and one of the following frames must carry this one.
logic [7:0]  seq_written [PORTS];
bit          seq_pending [PORTS];

longint apb_accesses = 0;
bit apb_abandoned = 1'b0;
realtime apb_end_ns = -1.0;

// Core reset seen by the current access, from its setup phase on
bit apb_setup_in_reset = 1'b0;
bit apb_met_core_reset = 1'b0;

// An access that meets apb_rst_n is abandoned by the bench too, as a master
// on the same reset would be, and reports an error.
task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, input bit racing = 1'b0);
  int waited = 0;
  apb_abandoned = 1'b0;

  // Setup phase, straight after the previous access where one has just ended
  if ($realtime != apb_end_ns) begin
    @(posedge apb_clk);
  end
  apb_setup_in_reset = core_rst_n !== 1'b1;
  apb_met_core_reset = apb_setup_in_reset;
  apb_psel <= 1'b1;
  apb_penable <= 1'b0;
  apb_pwrite <= write;
  apb_paddr <= address;
  apb_pwdata <= wdata;

  // Access phase
  @(posedge apb_clk);
  apb_penable <= 1'b1;
  forever begin
    @(posedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      apb_abandoned = 1'b1;
      break;
    end
    if (apb_pready === 1'b1) begin
      break;
    end
    if (apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b during an access to 0x%04h", apb_pready, address));
    end
    waited++;
    if (waited > APB_TIMEOUT_CYCLES) begin
      fail($sformatf("APB access to 0x%04h got no apb_pready in %0d cycles", address, waited));
    end
  end
  rdata = apb_prdata;
  error = apb_abandoned ? 1'b1 : apb_pslverr;
  if (!apb_abandoned && ($isunknown(apb_pslverr) || (!write && !error && $isunknown(rdata)))) begin
    fail($sformatf("APB access to 0x%04h ended with pslverr %b and prdata %h", address, apb_pslverr, rdata));
  end
  apb_psel <= 1'b0;
  apb_penable <= 1'b0;
  apb_pwrite <= 1'b0;
  apb_paddr <= 16'($urandom);
  apb_pwdata <= $urandom;
  apb_accesses++;
  apb_end_ns = apb_abandoned ? -1.0 : $realtime;

  // Track the port registers that frames carry
  if (write && !error) begin
    if (address >= 16'h0400 && address < 16'h0480) begin
      eaxc_of[(address - 16'h0400) >> 2] = wdata[15:0];
    end
    if (address >= 16'h0480 && address < 16'h0500 && racing) begin
      seq_written[(address - 16'h0480) >> 2] = wdata[7:0];
      seq_pending[(address - 16'h0480) >> 2] = 1'b1;
    end
    else if (address >= 16'h0480 && address < 16'h0500) begin
      seq_next[(address - 16'h0480) >> 2] = wdata[7:0];
      seq_known[(address - 16'h0480) >> 2] = 1'b1;
    end
  end
endtask

// Set the port registers to their reset values
task automatic reset_port_images();
  for (int port = 0; port < PORTS; port++) begin
    eaxc_of[port] = 16'd0;
    seq_next[port] = 8'd0;
    seq_known[port] = 1'b1;
    seq_pending[port] = 1'b0;
  end
endtask
