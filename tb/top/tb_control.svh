// Run sequence from the case file

localparam int OP_WRITE = 1;
localparam int OP_READ = 2;
localparam int OP_WAIT_NS = 3;
localparam int OP_PHASE = 4;
localparam int OP_WAIT_MARK = 5;
localparam int OP_WAIT_BARRIER = 6;
localparam int OP_RESET = 7;
localparam int OP_TREADY = 8;
localparam int OP_DRAIN = 9;
localparam int OP_CHECK_QDROP = 10;
localparam int OP_WAIT_CLOCK = 11;
localparam int OP_FIGURE_START = 12;
localparam int OP_FIGURE_STOP = 13;
localparam int OP_WAIT_STALL = 14;
localparam int OP_EXPECT_CUT = 15;
localparam int OP_LOG = 16;
localparam int OP_EXPECT_ROWS = 17;
localparam int OP_DFE_PERIOD = 18;
localparam int OP_WAIT_RELEASE = 19;
localparam int OP_EXPECT_CUT_READS = 20;
localparam int OP_MAC_PERIOD = 21;
localparam int OP_FRAMER_START = 22;
localparam int OP_FRAMER_STOP = 23;
localparam int OP_EXPECT_CUT_WRITES = 24;
localparam int OP_END = 255;

localparam int RESET_CORE = 0;
localparam int RESET_MAC = 5;
localparam int RESET_APB = 6;

function automatic string op_text(input logic [127:0] entry);
  string text = "";
  for (int index = 14; index >= 0; index--) begin
    logic [7:0] character = entry[8 * index +: 8];
    if (character != 8'h00) begin
      text = {text, string'(character)};
    end
  end
  return text;
endfunction

task automatic wait_clock(input int clock, input int edges);
  repeat (edges) begin
    case (clock)
      0: @(posedge core_clk);
      1: @(posedge dfe_clk[0]);
      2: @(posedge dfe_clk[1]);
      3: @(posedge dfe_clk[2]);
      4: @(posedge dfe_clk[3]);
      5: @(posedge mac_clk);
      default: @(posedge apb_clk);
    endcase
  end
endtask

task automatic set_resets(input int mask, input logic level);
  if (mask[RESET_CORE]) begin
    if (!level) begin
      core_epoch++;
      apb_met_core_reset = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        eaxc_before[port] = eaxc_of[port];
        seq_before[port] = seq_next[port];
        seq_known_before[port] = seq_known[port];
      end
      reset_port_images();
    end
    core_rst_n = level;
  end
  for (int lane = 0; lane < 4; lane++) begin
    if (mask[1 + lane]) begin
      dfe_rst_n[lane] = level;
    end
  end
  if (mask[RESET_MAC]) begin
    if (!level) begin
      // Frames cut at the output took sequence numbers with them
      for (int port = 0; port < PORTS; port++) begin
        seq_known[port] = 1'b0;
        seq_known_before[port] = 1'b0;
      end
    end
    mac_rst_n = level;
  end
  if (mask[RESET_APB]) begin
    apb_rst_n = level;
  end
endtask

// Background pulses not yet released
int pulses_open = 0;

task automatic pulse_reset(input int mask, input int length_ps, input int delay_ps, input bit exact);
  if (exact) begin
    #(delay_ps * 1.0e-3);
  end
  else if (delay_ps > 0) begin
    #($urandom_range(delay_ps) * 1.0e-3);
  end
  set_resets(mask, 1'b0);
  #(length_ps * 1.0e-3);
  set_resets(mask, 1'b1);
endtask

bit apb_background = 1'b0;
bit last_write_error = 1'b0;
bit last_write_refused = 1'b0;
bit last_write_met_reset = 1'b0;

// Row writes against a core reset
int writes_refused = 0;
int writes_cut = 0;
int writes_answered = 0;

// Reads against a core reset
int reads_refused = 0;
int reads_cut = 0;
int reads_answered = 0;

// Check a read by when the core reset met it
task automatic check_read_near_reset(input logic [15:0] address, input logic [31:0] value, input logic [31:0] rdata,
                                     input bit error);
  if (apb_setup_in_reset) begin
    reads_refused++;
    if (!error || rdata != 32'd0) begin
      fail($sformatf("APB read 0x%04h set up in core reset: pslverr %b, prdata %08h, expected PSLVERR and 0", address,
                     error, rdata));
    end
  end
  else if (apb_met_core_reset && error) begin
    reads_cut++;
    if (rdata != 32'd0) begin
      fail($sformatf("APB read 0x%04h cut short by a core reset: PSLVERR with prdata %08h, expected 0", address,
                     rdata));
    end
  end
  else if (apb_met_core_reset) begin
    reads_answered++;
    if (error || rdata != value) begin
      fail($sformatf("APB read 0x%04h met by a core reset: pslverr %b, prdata %08h, expected %08h or PSLVERR with 0",
                     address, error, rdata, value));
    end
  end
  else if (error || rdata != value) begin
    fail($sformatf("APB read 0x%04h clear of the core reset: pslverr %b, prdata %08h, expected %08h", address, error,
                   rdata, value));
  end
endtask

// Write in the background, so that DFE traffic can be released while the write crosses
task automatic apb_write_background(input logic [15:0] address, input logic [31:0] wdata, input int expected);
  logic [31:0] rdata;
  bit error;
  apb_background = 1'b1;
  apb_access(1'b1, address, wdata, rdata, error);
  if (!expected[1] && error != expected[0]) begin
    fail($sformatf("APB write 0x%04h = %08h: pslverr %b, expected %b", address, wdata, error, expected[0]));
  end
  last_write_error = error;
  last_write_refused = apb_setup_in_reset;
  last_write_met_reset = apb_met_core_reset;
  apb_background = 1'b0;
endtask

task automatic run_sequence();
  logic [127:0] entry;
  logic [31:0] rdata;
  bit error;
  int op;
  int a;
  int b;
  int c;
  int d;
  string pending_first;
  int waiting_port;
  for (int step = 0; step < ctl_count; step++) begin
    entry = case_mem[ctl_base + step];
    op = int'(entry[127:120]);
    a = int'(entry[119:96]);
    b = int'(entry[95:64]);
    c = int'(entry[63:32]);
    d = int'(entry[31:0]);
    if (op == OP_WRITE || op == OP_READ || op == OP_CHECK_QDROP) begin
      wait (!apb_background);
    end
    case (op)
      OP_WRITE: begin
        if (a[3]) begin
          fork
            apb_write_background(16'(b), 32'(c), a);
          join_none
          #0;
        end
        else begin
          apb_access(1'b1, 16'(b), 32'(c), rdata, error, a[2]);
          if (!a[1] && error != a[0]) begin
            fail($sformatf("APB write 0x%04h = %08h: pslverr %b, expected %b", b, c, error, a[0]));
          end
          last_write_error = error;
          last_write_refused = apb_setup_in_reset;
          last_write_met_reset = apb_met_core_reset;
        end
      end
      OP_READ: begin
        apb_access(1'b0, 16'(b), 32'd0, rdata, error);
        if (a[7]) begin
          check_read_near_reset(16'(b), 32'(c), rdata, error);
        end
        else if (!a[1] && error != a[0]) begin
          fail($sformatf("APB read 0x%04h: pslverr %b, expected %b", b, error, a[0]));
        end
        if (a[3]) begin
          $display("[%0t] read 0x%04h = %08h", $time, b, rdata);
        end
        if (!error && !a[0] && !a[7]) begin
          if (a[5]) begin
            // RL_STATUS: the offset follows the backlog and the fullest lane's committed pages read with it.
            // The offset register lags them by a cycle, so a step of one is allowed.
            int backlog = int'(rdata[27:16]);
            int pages = int'(rdata[14:8]);
            int offset = backlog > c ? (backlog - c) >> d : 0;
            if (pages > 20 && (32 * (pages - 20)) >> d > offset) begin
              offset = (32 * (pages - 20)) >> d;
            end
            if (offset > 15) begin
              offset = 15;
            end
            if (int'(rdata[3:0]) > offset + 1 || int'(rdata[3:0]) + 1 < offset) begin
              fail($sformatf("RL_STATUS %08h: offset %0d for backlog %0d and %0d pages, target %0d and shift %0d gives %0d",
                             rdata, rdata[3:0], backlog, pages, c, d, offset));
            end
          end
          else if (a[8]) begin
            // A table row keeps its value across a core reset, so a write that met one must have
            // written the row exactly when it ended without PSLVERR
            if (last_write_refused) begin
              writes_refused++;
            end
            else if (last_write_met_reset && last_write_error) begin
              writes_cut++;
            end
            else if (last_write_met_reset) begin
              writes_answered++;
            end
            if (rdata != (last_write_error ? 32'(c) : 32'(d))) begin
              fail($sformatf("APB read 0x%04h = %08h after a write that ended with pslverr %b, expected %08h", b,
                             rdata, last_write_error, last_write_error ? 32'(c) : 32'(d)));
            end
          end
          else if (a[6]) begin
            // A write that met a core reset and ended with PSLVERR must have had no effect
            if (last_write_error && rdata != 32'(c)) begin
              fail($sformatf("APB read 0x%04h = %08h after a write that ended with PSLVERR, expected %08h", b,
                             rdata, c));
            end
            if (rdata != 32'(c) && rdata != 32'(d)) begin
              fail($sformatf("APB read 0x%04h = %08h, expected %08h or %08h", b, rdata, c, d));
            end
          end
          else if (a[4]) begin
            if (rdata < 32'(c) || rdata > 32'(d)) begin
              fail($sformatf("APB read 0x%04h = %0d, expected %0d to %0d", b, rdata, c, d));
            end
          end
          else if (a[2]) begin
            if (rdata != 32'(c) && rdata != 32'(d)) begin
              fail($sformatf("APB read 0x%04h = %08h, expected %08h or %08h", b, rdata, c, d));
            end
          end
          else if ((rdata & 32'(d)) != (32'(c) & 32'(d))) begin
            fail($sformatf("APB read 0x%04h = %08h, expected %08h under mask %08h", b, rdata, c, d));
          end
        end
      end
      OP_WAIT_NS: begin
        #(b * 1.0e-3);
      end
      OP_PHASE: begin
        dfe_phase = b;
      end
      OP_WAIT_MARK: begin
        wait (dfe_mark[a] >= b);
      end
      OP_WAIT_BARRIER: begin
        for (int lane = 0; lane < 4; lane++) begin
          wait (dfe_done[lane] || dfe_waiting[lane] >= b);
        end
      end
      OP_RESET: begin
        if (d[0]) begin
          pulses_open++;
          fork
            begin
              pulse_reset(a, b, c, d[1]);
              pulses_open--;
            end
          join_none
        end
        else begin
          pulse_reset(a, b, c, d[1]);
        end
      end
      OP_TREADY: begin
        tready_mode = a;
        tready_percent = b;
      end
      OP_DRAIN: begin
        realtime deadline = $realtime + d;
        while (frames_pending(b, pending_first) > 0 || frame_len > 0 || $realtime - last_tvalid_ns < c) begin
          if ($realtime > deadline) begin
            if (frames_pending(b, pending_first) > 0) begin
              fail($sformatf("drain %0d: %0d ports still wait, first for %s", b, frames_pending(b, pending_first),
                             pending_first));
            end
            fail($sformatf("drain %0d: the output %s", b, frame_len > 0 ? $sformatf("stopped inside a frame of %0d bytes",
                                                                                    frame_len) : "never went quiet"));
          end
          #(5.0);
        end
        if (seq_writes_pending(waiting_port) > 0) begin
          fail($sformatf("drain %0d: no frame of port %0d carried the ecpriSeqid written while it streamed", b,
                         waiting_port));
        end
        $display("[%0t] drain %0d: %0d frames, %0d exact, %0d loose, %0d cut, %0d PRBs checked", $time, b,
                 frames_seen, frames_exact, frames_loose, frames_cut, prbs_checked);
      end
      OP_CHECK_QDROP: begin
        string mismatch = "";
        for (int lane = 0; lane < 4; lane++) begin
          if (a[lane]) begin
            apb_access(1'b0, 16'(16'h0020 + 4 * lane), 32'd0, rdata, error);
            $display("[%0t] lane %0d: QDROP %0d, %0d packets missing", $time, lane, rdata, frames_missing(lane));
            if ((error || rdata != 32'(frames_missing(lane))) && mismatch == "") begin
              mismatch = $sformatf("QDROP of lane %0d reads %0d (pslverr %b), but %0d packets are missing", lane,
                                   rdata, error, frames_missing(lane));
            end
          end
        end
        if (mismatch != "") begin
          fail(mismatch);
        end
      end
      OP_WAIT_CLOCK: begin
        wait_clock(a, b);
      end
      OP_FIGURE_START: begin
        figure_bytes = 0;
        figure_cycles = 0;
        figure_valid_cycles = 0;
        figure_stall_cycles = 0;
        figure_start_ns = $realtime;
        figure_on = 1'b1;
      end
      OP_FIGURE_STOP: begin
        figure_on = 1'b0;
        figure_stop_ns = $realtime;
        $display("[%0t] output busy in %0d of %0d mac cycles, %0d waiting for tready", $time, figure_valid_cycles,
                 figure_cycles, figure_stall_cycles);
        $display("FIGURE axis_gbps %0.2f", 8.0 * figure_bytes / (figure_stop_ns - figure_start_ns));

        // The rate loop holds a backlog, so the output must not go idle
        if (figure_valid_cycles * 1000 < longint'(b) * figure_cycles) begin
          fail($sformatf("output busy in %0d of %0d mac cycles, below %0d per mille", figure_valid_cycles,
                         figure_cycles, b));
        end
      end
      OP_MAC_PERIOD: begin
        mac_period_set = b * 1.0e-3;
      end
      OP_FRAMER_START: begin
        framer_frames = 0;
        framer_beats = 0;
        framer_span_ns = 0.0;
        framer_entries = 0;
        framer_first_ns = -1.0;
        framer_on = 1'b1;
      end
      OP_FRAMER_STOP: begin
        longint rate;
        real cycles;
        framer_on = 1'b0;
        if (framer_frames < b) begin
          fail($sformatf("framer rate taken over %0d frames, expected %0d", framer_frames, b));
        end

        // Payload entries stream as one beat each after the frame's first
        rate = longint'(1000.0 * framer_beats * core_period_ns / framer_span_ns + 0.5);
        cycles = (framer_last_ns - framer_first_ns) / core_period_ns;
        $display("[%0t] framer: %0d frames, %0d beats after their first in %0.1f core cycles, %0d queue entries in %0.1f core cycles from the first beat to the last",
                 $time, framer_frames, framer_beats, framer_span_ns / core_period_ns, framer_entries, cycles);
        $display("[%0t] framer: %0.3f queue entries a core cycle with each packet's descriptor and headers",
                 $time, framer_entries / cycles);
        $display("FIGURE framer_entries_per_kcycle %0d", rate);
        if (rate < longint'(c) - longint'(d) || rate > longint'(c) + longint'(d)) begin
          fail($sformatf("framer streams %0d entries per 1000 core cycles, expected %0d within %0d", rate, c, d));
        end
      end
      OP_DFE_PERIOD: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (a[lane]) begin
            dfe_period_set[lane] = b * 1.0e-3;
          end
        end
      end
      // Wait for the pulse itself too, since an access can end before a delayed pulse begins
      OP_WAIT_RELEASE: begin
        wait (pulses_open == 0);
        wait ((!a[RESET_CORE] || core_rst_n === 1'b1) && (!a[RESET_MAC] || mac_rst_n === 1'b1)
              && (!a[RESET_APB] || apb_rst_n === 1'b1));
      end
      OP_WAIT_STALL: begin
        realtime deadline = $realtime + b;
        while (!stall_seen) begin
          if ($realtime > deadline) begin
            fail("no beat waited for m_axis_tready");
          end
          @(posedge mac_clk);
        end
      end
      OP_EXPECT_CUT: begin
        if (frames_cut < b) begin
          fail($sformatf("%0d frames were cut by a core reset, expected at least %0d", frames_cut, b));
        end
      end
      OP_EXPECT_ROWS: begin
        int old_rows = 0;
        int new_rows = 0;
        for (int group = b; group <= c; group++) begin
          if (group_choice.exists(group)) begin
            old_rows += int'(group_choice[group] == 0);
            new_rows += int'(group_choice[group] == 1);
          end
        end
        $display("[%0t] row writes against a start of symbol: %0d old rows, %0d new rows", $time, old_rows,
                 new_rows);
        if (old_rows == 0 || new_rows == 0) begin
          fail("the row writes that race a start of symbol did not give both outcomes");
        end
      end
      OP_EXPECT_CUT_READS: begin
        $display("[%0t] reads against a core reset: %0d refused, %0d cut short, %0d answered first", $time,
                 reads_refused, reads_cut, reads_answered);
        if (reads_refused == 0 || reads_cut == 0 || reads_answered == 0) begin
          fail("the reads swept against a core reset did not give all three outcomes");
        end
      end
      OP_EXPECT_CUT_WRITES: begin
        $display("[%0t] row writes against a core reset: %0d refused, %0d cut short, %0d answered across it", $time,
                 writes_refused, writes_cut, writes_answered);
        if (writes_cut == 0 || writes_answered == 0) begin
          fail("the row writes swept against a core reset were not both cut short and answered across it");
        end
      end
      OP_LOG: begin
        $display("[%0t] %s", $time, op_text(entry));
      end
      OP_END: begin
        if (frames_pending(32'h7FFF_FFFF, pending_first) > 0) begin
          fail($sformatf("run ends with frames missing, first %s", pending_first));
        end
        if (symbols_incomplete(pending_first) > 0) begin
          fail($sformatf("run ends with PRBs missing, first %s", pending_first));
        end
        if (frame_len > 0) begin
          fail($sformatf("run ends inside a frame of %0d bytes", frame_len));
        end
        $display("[%0t] %0d frames (%0d exact, %0d loose, %0d cut, %0d discarded), %0d beats, %0d PRBs checked, %0d APB accesses",
                 $time, frames_seen, frames_exact, frames_loose, frames_cut, frames_discarded, beats, prbs_checked,
                 apb_accesses);
        if (frames_seen == 0) begin
          fail("no frame was checked");
        end
        if (!finished) begin
          finished = 1'b1;
          $display("BENCH PASS");
        end
        $finish;
      end
      default: begin
        fail($sformatf("unknown operation %0d at step %0d", op, step));
      end
    endcase
  end
  fail("run sequence has no end");
endtask

initial begin
  string file_name;
  int watchdog_ns;
  core_rst_n = 1'b0;
  mac_rst_n = 1'b0;
  apb_rst_n = 1'b0;
  reset_port_images();
  for (int port = 0; port < PORTS; port++) begin
    eaxc_before[port] = 16'd0;
    seq_before[port] = 8'd0;
    seq_known_before[port] = 1'b0;
  end
  if (!$value$plusargs("test=%s", test_name)) begin
    fail("no +test=NAME");
  end
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  file_name = {"tests/cases/top/", test_name, ".hex"};
  case_mem[0] = '0;
  $readmemh(file_name, case_mem);
  if (case_mem[0][127:96] != 32'h4648_4354) begin
    fail({"cannot read ", file_name});
  end
  ctl_base = int'(case_mem[HDR_CTL][31:0]);
  ctl_count = int'(case_mem[HDR_CTL][63:32]);
  frame_base = int'(case_mem[HDR_FRAMES][31:0]);
  frame_count = int'(case_mem[HDR_FRAMES][63:32]);
  port_base = int'(case_mem[HDR_PORTS][31:0]);
  sym_base = int'(case_mem[HDR_SYMS][31:0]);
  sym_count = int'(case_mem[HDR_SYMS][63:32]);
  prb_base = int'(case_mem[HDR_PRBS][31:0]);
  prb_count = int'(case_mem[HDR_PRBS][63:32]);
  beat_base = int'(case_mem[HDR_BEATS][31:0]);
  beat_count = int'(case_mem[HDR_BEATS][63:32]);
  watchdog_ns = int'(case_mem[HDR_OPTIONS][31:0]);
  init_frame_checks();
  $display("[%0t] run %s, seed %0d: %0d steps, %0d frames, %0d symbols, %0d PRBs of model data", $time, test_name,
           seed, ctl_count, frame_count, sym_count, prb_count);
  case_loaded = 1'b1;
  fork
    begin
      #(watchdog_ns * 1.0);
      fail($sformatf("watchdog after %0d ns", watchdog_ns));
    end
  join_none
  run_sequence();
end
