// AXI4-Stream sink

logic [7:0] frame_buf [FRAME_BYTES];
int frame_len = 0;
int frame_epoch = 0;
int present_epoch = 0;
int core_epoch = 0;

// Port register images as they were before the latest core reset, for frames
// that started before it
logic [15:0] eaxc_before [PORTS];
logic [7:0]  seq_before [PORTS];
bit          seq_known_before [PORTS];

int tready_mode = 0;
int tready_percent = 100;

bit stall_seen = 1'b0;
logic [127:0] stall_data;
logic [15:0] stall_keep;
logic stall_last;
int mac_reset_edges = 0;
realtime last_tvalid_ns = 0.0;

longint beats = 0;
longint frames_seen = 0;
longint frames_cut = 0;
longint frames_discarded = 0;

bit figure_on = 1'b0;
longint figure_bytes = 0;
longint figure_cycles = 0;
longint figure_valid_cycles = 0;
longint figure_stall_cycles = 0;
realtime figure_start_ns = 0.0;
realtime figure_stop_ns = 0.0;

// Framer rate measurement
bit framer_on = 1'b0;
bit framer_frame = 1'b0;
longint framer_frames = 0;
longint framer_beats = 0;
longint framer_entries = 0;
longint frame_beats = 0;
real framer_span_ns = 0.0;
real framer_first_ns = -1.0;
real framer_last_ns = 0.0;
real frame_first_ns = 0.0;

// Queue entries of a frame: its descriptor, then its payload after the headers, 16 bytes an entry
function automatic int frame_entries(input int length);
  int offset = 12;
  int payload = 0;
  while (offset + 6 <= length) begin
    int width = int'(frame_buf[offset + 4][7:4]);
    int run = int'(frame_buf[offset + 3]) * (1 + 3 * (width == 0 ? 16 : width));
    payload += run;
    offset += 6 + run;
  end
  return 1 + (payload + 15) / 16;
endfunction

function automatic bit keep_contiguous(input logic [15:0] keep);
  return ((keep + 17'd1) & {1'b0, keep}) == 17'd0;
endfunction

function automatic int keep_count(input logic [15:0] keep);
  int count = 0;
  for (int lane = 0; lane < 16; lane++) begin
    count += int'(keep[lane]);
  end
  return count;
endfunction

always @(posedge mac_clk) begin
  int valid_bytes;
  if (case_loaded && !finished) begin
    if (mac_rst_n !== 1'b1) begin
      // A partial frame dies with the output stage
      mac_reset_edges++;
      if (mac_reset_edges > 1 && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b while mac_rst_n is low", m_axis_tvalid));
      end
      if (frame_len > 0) begin
        frames_discarded++;
        frame_dump_length = frame_len;
        check_frame(frame_len, 1'b1, frame_epoch != core_epoch);
        frame_dump_length = 0;
        frame_len = 0;
      end
      stall_seen = 1'b0;
    end
    else begin
      mac_reset_edges = 0;
      if ($isunknown(m_axis_tvalid)) begin
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end

      // Hold rules of a waiting beat
      if (stall_seen) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the handshake");
        end
        if (m_axis_tdata !== stall_data || m_axis_tkeep !== stall_keep || m_axis_tlast !== stall_last) begin
          fail($sformatf("waiting beat changed: data %s keep %04h last %b, then data %s keep %04h last %b",
                         hex128(stall_data), stall_keep, stall_last,
                         hex128(m_axis_tdata), m_axis_tkeep, m_axis_tlast));
        end
      end
      if (figure_on) begin
        figure_cycles++;
        figure_valid_cycles += longint'(m_axis_tvalid);
        figure_stall_cycles += longint'(m_axis_tvalid && !m_axis_tready);
      end
      // A beat belongs to the core epoch in which it was first presented
      if (m_axis_tvalid && !stall_seen) begin
        present_epoch = core_epoch;
      end
      stall_seen = m_axis_tvalid && !m_axis_tready;
      stall_data = m_axis_tdata;
      stall_keep = m_axis_tkeep;
      stall_last = m_axis_tlast;
      if (m_axis_tvalid) begin
        last_tvalid_ns = $realtime;
      end

      // Take a beat
      if (m_axis_tvalid && m_axis_tready) begin
        beats++;
        if ($isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast)) begin
          fail($sformatf("beat with tkeep %h tlast %b", m_axis_tkeep, m_axis_tlast));
        end
        if (!keep_contiguous(m_axis_tkeep)) begin
          fail($sformatf("tkeep %04h is not contiguous from byte 0", m_axis_tkeep));
        end
        if (!m_axis_tlast && m_axis_tkeep != 16'hFFFF) begin
          fail($sformatf("tkeep %04h in a beat without tlast", m_axis_tkeep));
        end
        if (frame_len == 0) begin
          frame_epoch = present_epoch;
          framer_frame = framer_on;
          frame_first_ns = $realtime;
          frame_beats = 0;
        end
        frame_beats++;
        valid_bytes = keep_count(m_axis_tkeep);
        if (frame_len + valid_bytes > FRAME_BYTES) begin
          fail($sformatf("frame longer than %0d bytes", FRAME_BYTES));
        end
        for (int lane = 0; lane < valid_bytes; lane++) begin
          if ($isunknown(m_axis_tdata[8 * lane +: 8])) begin
            fail($sformatf("byte %0d of a beat is unknown: %s", lane, hex128(m_axis_tdata)));
          end
          frame_buf[frame_len + lane] = m_axis_tdata[8 * lane +: 8];
        end
        frame_len += valid_bytes;
        if (figure_on) begin
          figure_bytes += valid_bytes;
        end
        if (m_axis_tlast) begin
          frame_dump_length = frame_len;
          if (m_axis_tkeep == 16'h0000) begin
            // Only a core reset may cut a frame, and the cut frame must have started before it
            if (frame_epoch == core_epoch || frame_len == 0) begin
              fail($sformatf("tlast beat with tkeep 0 without a core reset during the frame (%0d bytes)", frame_len));
            end
            frames_cut++;
            check_frame(frame_len, 1'b1, frame_epoch != core_epoch);
          end
          else begin
            frames_seen++;
            check_frame(frame_len, 1'b0, frame_epoch != core_epoch);
            if (framer_frame && framer_on) begin
              framer_frames++;
              framer_beats += frame_beats - 1;
              framer_span_ns += $realtime - frame_first_ns;
              framer_entries += frame_entries(frame_len);
              if (framer_first_ns < 0.0) framer_first_ns = frame_first_ns;
              framer_last_ns = $realtime;
            end
          end
          frame_len = 0;
          frame_dump_length = 0;
        end
      end
    end
  end

  // Next tready
  case (tready_mode)
    0: m_axis_tready <= 1'b0;
    1: m_axis_tready <= 1'b1;
    default: m_axis_tready <= ($urandom_range(99) < tready_percent);
  endcase
end
