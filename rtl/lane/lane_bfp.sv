// Block floating point compressor

module lane_bfp (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_marker,
  input  logic [2:0]  job_port,
  input  logic        job_parity,
  input  logic [4:0]  job_buf,
  input  logic [8:0]  job_prb,
  input  logic [14:0] job_peak,
  input  logic [4:0]  job_width,
  input  logic        job_start,
  input  logic        job_new_run,
  input  logic        job_close_before,
  input  logic        job_close_after,
  input  logic        job_release,

  output logic [4:0]  pool_rd_next_buf,
  output logic [3:0]  pool_rd_next_re,
  input  logic [31:0] pool_rd_data,
  output logic        pool_free,
  output logic [4:0]  pool_free_buf,

  output logic        re_valid,
  output logic        re_marker,
  output logic [2:0]  re_port,
  output logic        re_parity,
  output logic        re_first,
  output logic        re_last,
  output logic [8:0]  re_prb,
  output logic [4:0]  re_width,
  output logic [3:0]  re_exponent,
  output logic        re_start,
  output logic        re_new_run,
  output logic        re_close_before,
  output logic        re_close_after,
  output logic        re_release,
  output logic [15:0] re_i,
  output logic [15:0] re_q
);

  // Control carried with each RE
  typedef struct packed {
    logic       valid;
    logic       marker;
    logic [2:0] port;
    logic       parity;
    logic       first;
    logic       last;
    logic [8:0] prb;
    logic [4:0] width;
    logic [3:0] exponent;
    logic       start;
    logic       new_run;
    logic       close_before;
    logic       close_after;
    logic       release_entry;
  } re_control_t;

  // Hold the next job
  logic        pending_valid;
  logic        pending_marker;
  logic [2:0]  pending_port;
  logic        pending_parity;
  logic [4:0]  pending_buf;
  logic [8:0]  pending_prb;
  logic [14:0] pending_peak;
  logic [4:0]  pending_width;
  logic        pending_start;
  logic        pending_new_run;
  logic        pending_close_before;
  logic        pending_close_after;
  logic        pending_release;
  logic        take_pending;

  assign job_ready = ~pending_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_marker <= 1'b0;
      pending_port <= '0;
      pending_parity <= 1'b0;
      pending_buf <= '0;
      pending_prb <= '0;
      pending_peak <= '0;
      pending_width <= 5'd16;
      pending_start <= 1'b0;
      pending_new_run <= 1'b0;
      pending_close_before <= 1'b0;
      pending_close_after <= 1'b0;
      pending_release <= 1'b0;
    end
    else if (job_valid && job_ready) begin
      pending_valid <= 1'b1;
      pending_marker <= job_marker;
      pending_port <= job_port;
      pending_parity <= job_parity;
      pending_buf <= job_buf;
      pending_prb <= job_prb;
      pending_peak <= job_peak;
      pending_width <= job_width;
      pending_start <= job_start;
      pending_new_run <= job_new_run;
      pending_close_before <= job_close_before;
      pending_close_after <= job_close_after;
      pending_release <= job_release;
    end
    else if (take_pending) begin
      pending_valid <= 1'b0;
    end
  end

  // Find the exponent of the next job
  logic [4:0] peak_length;
  logic [4:0] exponent_sum;
  logic [3:0] pending_exponent;

  always_comb begin
    peak_length = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pending_peak[bit_index]) begin
        peak_length = 5'(bit_index + 1);
      end
    end
  end

  assign exponent_sum = peak_length + 5'd1 - pending_width;
  assign pending_exponent = exponent_sum[4] ? 4'd0 : exponent_sum[3:0];

  // Walk the REs of the current job
  // A marker holds the slot for three cycles, which covers the three
  // words that the packer may send for the packet it closes.
  logic        current_valid;
  logic        current_marker;
  logic [2:0]  current_port;
  logic        current_parity;
  logic [4:0]  current_buf;
  logic [8:0]  current_prb;
  logic [4:0]  current_width;
  logic [3:0]  current_exponent;
  logic        current_start;
  logic        current_new_run;
  logic        current_close_before;
  logic        current_close_after;
  logic        current_release;
  logic [3:0]  current_index;
  logic        current_done;

  assign current_done = current_valid & (current_index == (current_marker ? 4'd2 : 4'd11));
  assign take_pending = pending_valid & (~current_valid | current_done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_marker <= 1'b0;
      current_port <= '0;
      current_parity <= 1'b0;
      current_prb <= '0;
      current_width <= 5'd16;
      current_exponent <= '0;
      current_start <= 1'b0;
      current_new_run <= 1'b0;
      current_close_before <= 1'b0;
      current_close_after <= 1'b0;
      current_release <= 1'b0;
    end
    else if (take_pending) begin
      current_valid <= 1'b1;
      current_marker <= pending_marker;
      current_port <= pending_port;
      current_parity <= pending_parity;
      current_prb <= pending_prb;
      current_width <= pending_width;
      current_exponent <= pending_exponent;
      current_start <= pending_start;
      current_new_run <= pending_new_run;
      current_close_before <= pending_close_before;
      current_close_after <= pending_close_after;
      current_release <= pending_release;
    end
    else if (current_done) begin
      current_valid <= 1'b0;
    end
  end

  // Step the pool read
  // The pool registers its read select from the next buffer and RE. They ignore rst_n, so the
  // read in the first cycle of a reset may come from any slot, which the read stage, held in
  // reset, drops.
  always_comb begin
    pool_rd_next_buf = current_buf;
    pool_rd_next_re = current_index;
    if (take_pending) begin
      pool_rd_next_buf = pending_buf;
      pool_rd_next_re = '0;
    end
    else if (current_valid & ~current_done) begin
      pool_rd_next_re = current_index + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_buf <= '0;
      current_index <= '0;
    end
    else begin
      current_buf <= pool_rd_next_buf;
      current_index <= pool_rd_next_re;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pool_free <= 1'b0;
      pool_free_buf <= '0;
    end
    else begin
      pool_free <= current_done & ~current_marker;
      pool_free_buf <= current_buf;
    end
  end

  // Stage the control of each RE
  re_control_t read_control;
  re_control_t round_control;
  re_control_t shift_control;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_control <= '0;
    end
    else begin
      read_control.valid <= current_valid & (~current_marker | current_index == 4'd0);
      read_control.marker <= current_marker;
      read_control.port <= current_port;
      read_control.parity <= current_parity;
      read_control.first <= current_index == 4'd0;
      read_control.last <= current_index == 4'd11;
      read_control.prb <= current_prb;
      read_control.width <= current_width;
      read_control.exponent <= current_exponent;
      read_control.start <= current_start;
      read_control.new_run <= current_new_run;
      read_control.close_before <= current_close_before;
      read_control.close_after <= current_close_after;
      read_control.release_entry <= current_release;
    end
  end

  // Add the rounding term
  logic [16:0] round_term;
  logic [16:0] i_rounded;
  logic [16:0] q_rounded;

  assign round_term = (read_control.exponent == 4'd0) ? 17'd0 : 17'd1 << (read_control.exponent - 4'd1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_control <= '0;
      i_rounded <= '0;
      q_rounded <= '0;
    end
    else begin
      round_control <= read_control;
      i_rounded <= {pool_rd_data[15], pool_rd_data[15:0]} + round_term;
      q_rounded <= {pool_rd_data[31], pool_rd_data[31:16]} + round_term;
    end
  end

  // Shift by the exponent
  logic [16:0] i_shifted;
  logic [16:0] q_shifted;
  logic [16:0] width_mask;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shift_control <= '0;
      i_shifted <= '0;
      q_shifted <= '0;
      width_mask <= '0;
    end
    else begin
      shift_control <= round_control;
      i_shifted <= $signed(i_rounded) >>> round_control.exponent;
      q_shifted <= $signed(q_rounded) >>> round_control.exponent;
      width_mask <= 17'h1ffff << (round_control.width - 5'd1);
    end
  end

  // Saturate to the width
  logic [16:0] i_upper;
  logic [16:0] q_upper;
  logic        i_fits;
  logic        q_fits;
  logic [15:0] largest;
  logic [15:0] smallest;

  assign i_upper = i_shifted & width_mask;
  assign q_upper = q_shifted & width_mask;
  assign i_fits = (i_upper == 17'd0) | (i_upper == width_mask);
  assign q_fits = (q_upper == 17'd0) | (q_upper == width_mask);
  assign largest = ~width_mask[15:0];
  assign smallest = width_mask[15:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      re_marker <= 1'b0;
      re_port <= '0;
      re_parity <= 1'b0;
      re_first <= 1'b0;
      re_last <= 1'b0;
      re_prb <= '0;
      re_width <= 5'd16;
      re_exponent <= '0;
      re_start <= 1'b0;
      re_new_run <= 1'b0;
      re_close_before <= 1'b0;
      re_close_after <= 1'b0;
      re_release <= 1'b0;
      re_i <= '0;
      re_q <= '0;
    end
    else begin
      re_valid <= shift_control.valid;
      re_marker <= shift_control.marker;
      re_port <= shift_control.port;
      re_parity <= shift_control.parity;
      re_first <= shift_control.first;
      re_last <= shift_control.last;
      re_prb <= shift_control.prb;
      re_width <= shift_control.width;
      re_exponent <= shift_control.exponent;
      re_start <= shift_control.start;
      re_new_run <= shift_control.new_run;
      re_close_before <= shift_control.close_before;
      re_close_after <= shift_control.close_after;
      re_release <= shift_control.release_entry;
      re_i <= i_fits ? i_shifted[15:0] : (i_shifted[16] ? smallest : largest);
      re_q <= q_fits ? q_shifted[15:0] : (q_shifted[16] ? smallest : largest);
    end
  end

endmodule
