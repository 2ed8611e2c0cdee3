// Core reset against an APB read answer

`timescale 1ns/1ps

module top_apb_race_tb;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LANE0_PRBS = 16'h1108;
  localparam logic [15:0] REG_TABLE_HI_30_14 = 16'h4F74;
  localparam logic [15:0] REG_TABLE_LO_30_14 = 16'h4F70;
  localparam logic [31:0] ID_VALUE = 32'h4648_4301;
  localparam logic [31:0] ROW_HIGH = 32'h0001_2345;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfe_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.47059 core_clk = ~core_clk;
  always #1.01725 dfe_clk = ~dfe_clk;
  always #1.28 mac_clk = ~mac_clk;
  initial begin
    #1.093;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // APB

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [76:0]  scan_out;

  fhc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dfe_clk0      (dfe_clk),
    .dfe_clk1      (dfe_clk),
    .dfe_clk2      (dfe_clk),
    .dfe_clk3      (dfe_clk),
    .dfe_rst_n0    (dfe_rst_n),
    .dfe_rst_n1    (dfe_rst_n),
    .dfe_rst_n2    (dfe_rst_n),
    .dfe_rst_n3    (dfe_rst_n),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .dfe0_valid    (1'b0),
    .dfe0_data     (64'd0),
    .dfe0_port     (4'd0),
    .dfe0_sos      (1'b0),
    .dfe0_time     (22'd0),
    .dfe1_valid    (1'b0),
    .dfe1_data     (64'd0),
    .dfe1_port     (4'd0),
    .dfe1_sos      (1'b0),
    .dfe1_time     (22'd0),
    .dfe2_valid    (1'b0),
    .dfe2_data     (64'd0),
    .dfe2_port     (4'd0),
    .dfe2_sos      (1'b0),
    .dfe2_time     (22'd0),
    .dfe3_valid    (1'b0),
    .dfe3_data     (64'd0),
    .dfe3_port     (4'd0),
    .dfe3_sos      (1'b0),
    .dfe3_time     (22'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (77'd0),
    .scan_out      (scan_out)
  );

  int failures = 0;
  int checked = 0;
  int cut = 0;
  int writes_cut = 0;
  int writes_done = 0;

  // Values held on forced registers, static because a force cannot take an automatic variable
  logic       held;
  logic [1:0] held_ce;
  logic [1:0] held_we;

  // One APB access, setup phase then access phase
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    logic error;
    apb_access(1'b1, address, wdata, data, error);
    if (error !== 1'b0) begin
      $display("[%0t] write of 0x%04h ended with pslverr %b", $time, address, error);
      failures++;
    end
  endtask

  // Read while the core reset arrives, with the register that first takes the synchronized reset
  // seeing the fall one core_clk edge late
  task automatic read_across_reset(input logic [15:0] address, input logic [31:0] value, input int delay_cycles);
    logic [31:0] data;
    logic error;
    logic [31:0] id_data;
    logic id_error;
    bit answered;

    // Leave the previous answer with data and no error
    apb_access(1'b0, REG_ID, 32'd0, id_data, id_error);
    if (id_error !== 1'b0 || id_data !== ID_VALUE) begin
      $display("[%0t] read of ID gave pslverr %b, prdata %08h", $time, id_error, id_data);
      failures++;
    end

    fork
      apb_access(1'b0, address, 32'd0, data, error);
      begin
        wait (dut.u_apb.busy === 1'b1);
        repeat (delay_cycles + 1) @(posedge core_clk);
        #0.1;
        answered = dut.u_apb.core_ack !== 1'b0 || dut.u_regs.reg_ack !== 1'b0;

        // Let the first capture register take its input from before the fall at the assertion edge,
        // as if the fall reached it late, and hold that value until the next edge. The force comes
        // just after the edge, so that every register has sampled it first.
        held = dut.u_apb.rst_n_q;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #0.01;
        force dut.u_apb.rst_n_q = held;
        #0.8;
        release dut.u_apb.rst_n_q;
      end
    join

    // An answer already on its way may still end normally
    checked++;
    if (answered && !(error === 1'b1 && data === 32'd0) && !(error === 1'b0 && data === value)) begin
      $display("[%0t] read 0x%04h, reset %0d cycles after accept, answer under way: pslverr %b, prdata %08h, expected %08h or PSLVERR and 0",
               $time, address, delay_cycles, error, data, value);
      failures++;
    end
    else if (answered) begin
      $display("[%0t] read 0x%04h, reset %0d cycles after accept, answer under way: pslverr %b, prdata %08h",
               $time, address, delay_cycles, error, data);
    end
    else if (error !== 1'b1 || data !== 32'd0) begin
      cut++;
      $display("[%0t] read 0x%04h, reset %0d cycles after accept: pslverr %b, prdata %08h, expected PSLVERR and 0",
               $time, address, delay_cycles, error, data);
      failures++;
    end
    else begin
      cut++;
      $display("[%0t] read 0x%04h, reset %0d cycles after accept: PSLVERR and 0", $time, address, delay_cycles);
    end

    // Release the core and let the APB side see it
    #40;
    core_rst_n = 1'b1;
    #100;
  endtask

  // Write a row while the core reset arrives, with the SRAM's chip enable, write enable or both
  // taking the reset an edge late, so that the SRAM can still be written at the first edge of the
  // reset in top_apb
  task automatic write_across_reset(input bit late_ce, input bit late_we, input int delay_cycles);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic [31:0] row;
    logic row_error;

    apb_write(REG_TABLE_LO_30_14, 32'd0);
    apb_write(REG_TABLE_HI_30_14, ROW_HIGH);
    value = ROW_HIGH + 32'(delay_cycles) + 32'd1;

    fork
      apb_access(1'b1, REG_TABLE_HI_30_14, value, data, error);
      begin
        wait (dut.u_apb.busy === 1'b1);
        repeat (delay_cycles + 1) @(posedge core_clk);
        #0.1;
        held_ce = dut.u_ctab.apb_go;
        held_we = dut.u_ctab.apb_go & {2{dut.u_ctab.tab_write}};
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #0.01;
        if (late_ce) begin
          force dut.u_ctab.ctab_ce = held_ce;
        end
        if (late_we) begin
          force dut.u_ctab.ctab_we = held_we;
        end
        #0.8;
        release dut.u_ctab.ctab_ce;
        release dut.u_ctab.ctab_we;
      end
    join

    #40;
    core_rst_n = 1'b1;
    #100;

    // Read the row back: new after a normal end, old after PSLVERR
    apb_access(1'b0, REG_TABLE_HI_30_14, 32'd0, row, row_error);
    if (row_error !== 1'b0 || row !== (error ? ROW_HIGH : value)) begin
      $display("[%0t] write %08h, reset %0d cycles after accept, late ce %b we %b: pslverr %b, then the row reads %08h (pslverr %b)",
               $time, value, delay_cycles, late_ce, late_we, error, row, row_error);
      failures++;
    end
    else begin
      $display("[%0t] write %08h, reset %0d cycles after accept, late ce %b we %b: pslverr %b, row %08h", $time,
               value, delay_cycles, late_ce, late_we, error, row);
    end
    if (error) begin
      writes_cut++;
    end
    else begin
      writes_done++;
    end
  endtask

  initial begin
    #60000;
    $display("[%0t] watchdog", $time);
    $display("RACE FAIL");
    $finish(0);
  end

  initial begin
    #100;
    core_rst_n = 1'b1;
    dfe_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #200;
    apb_write(REG_TABLE_LO_30_14, 32'd0);
    apb_write(REG_TABLE_HI_30_14, ROW_HIGH);
    $display("[%0t] lane register reads", $time);
    for (int delay = 0; delay < 6; delay++) begin
      read_across_reset(REG_LANE0_PRBS, 32'd0, delay);
    end
    $display("[%0t] table row reads", $time);
    for (int delay = 0; delay < 8; delay++) begin
      read_across_reset(REG_TABLE_HI_30_14, ROW_HIGH, delay);
    end
    $display("[%0t] table row writes", $time);
    for (int late = 1; late < 4; late++) begin
      for (int delay = 2; delay < 7; delay++) begin
        write_across_reset(late[0], late[1], delay);
      end
    end
    $display("[%0t] %0d reads, %0d cut short by the reset; writes: %0d cut short, %0d done; %0d failed", $time,
             checked, cut, writes_cut, writes_done, failures);
    if (failures == 0 && cut > 0 && writes_cut > 0 && writes_done > 0) begin
      $display("RACE PASS");
    end
    else begin
      $display("RACE FAIL");
    end
    $finish(0);
  end

endmodule
