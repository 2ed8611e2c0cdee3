// Rate loop

module top_rate (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic [3:0]    commit_valid,
  input  logic [23:0]   commit_beats,
  input  logic          ev_beat,
  input  logic [27:0]   pages_used,

  input  logic          rl_enable,
  input  logic [3:0]    rl_manual,
  input  logic [3:0]    rl_shift,
  input  logic [11:0]   rl_target,

  output logic [3:0]    rl_offset,
  output logic [11:0]   rl_backlog,
  output logic [6:0]    rl_pages
);

  localparam logic [11:0] BACKLOG_MAX = 12'hfff;

  // Sum the commits of the four lanes

  logic [7:0] commit_sum;
  logic [7:0] added;
  logic       removed;

  always_comb begin
    commit_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (commit_valid[lane]) begin
        commit_sum = commit_sum + {2'b00, commit_beats[6*lane +: 6]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      added <= '0;
      removed <= 1'b0;
    end else begin
      added <= commit_sum;
      removed <= ev_beat;
    end
  end

  // Update the backlog, and its distance to the target

  logic signed [13:0] backlog_sum;
  logic signed [13:0] excess_sum;
  logic signed [13:0] excess_full;
  logic signed [13:0] excess_empty;
  logic               below_zero;
  logic               above_max;
  logic [11:0]        backlog;
  logic signed [13:0] excess;

  // The three candidates for the excess are formed in parallel with the clamp of the backlog.
  assign backlog_sum = $signed({2'b00, backlog}) + $signed({6'b0, added}) - $signed({13'b0, removed});
  assign excess_sum = $signed({2'b00, backlog}) + $signed({6'b0, added}) - $signed({13'b0, removed}) - $signed({2'b00, rl_target});
  assign excess_full = $signed({2'b00, BACKLOG_MAX}) - $signed({2'b00, rl_target});
  assign excess_empty = -$signed({2'b00, rl_target});
  assign below_zero = backlog_sum < 0;
  assign above_max = backlog_sum > $signed({2'b00, BACKLOG_MAX});

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      backlog <= '0;
      excess <= '0;
    end else if (below_zero) begin
      backlog <= '0;
      excess <= excess_empty;
    end else if (above_max) begin
      backlog <= BACKLOG_MAX;
      excess <= excess_full;
    end else begin
      backlog <= backlog_sum[11:0];
      excess <= excess_sum;
    end
  end

  assign rl_backlog = backlog;

  // Find the fullest lane

  logic [6:0] pages_low;
  logic [6:0] pages_high;
  logic [6:0] fullest;

  assign pages_low = pages_used[6:0] > pages_used[13:7] ? pages_used[6:0] : pages_used[13:7];
  assign pages_high = pages_used[20:14] > pages_used[27:21] ? pages_used[20:14] : pages_used[27:21];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fullest <= '0;
    end else begin
      fullest <= pages_low > pages_high ? pages_low : pages_high;
    end
  end

  // Count each committed page of the fullest lane past 20 as 32 beats
  // Below 20 pages the backlog term alone sets the offset, so that a short queue does not hold
  // the output below its rate. Above it the steep term keeps the lane clear of its 64 pages,
  // since the ports still building packets hold up to 16 more.
  localparam logic [6:0] PAGE_FLOOR = 7'd20;

  logic [10:0] page_beats;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rl_pages <= '0;
      page_beats <= '0;
    end else begin
      rl_pages <= fullest;
      page_beats <= fullest > PAGE_FLOOR ? {6'(fullest - PAGE_FLOOR), 5'd0} : 11'd0;
    end
  end

  // Scale both terms into offsets, and send the larger

  logic [11:0] scaled;
  logic [11:0] page_scaled;
  logic [3:0]  backlog_offset;
  logic [3:0]  page_offset;
  logic [3:0]  offset_next;

  assign scaled = excess[11:0] >> rl_shift;
  assign page_scaled = {1'd0, page_beats} >> rl_shift;

  always_comb begin
    if (excess <= 0) begin
      backlog_offset = '0;
    end else if (|scaled[11:4]) begin
      backlog_offset = 4'd15;
    end else begin
      backlog_offset = scaled[3:0];
    end
  end

  always_comb begin
    if (|page_scaled[11:4]) begin
      page_offset = 4'd15;
    end else begin
      page_offset = page_scaled[3:0];
    end
  end

  always_comb begin
    if (!rl_enable) begin
      offset_next = rl_manual;
    end else if (page_offset > backlog_offset) begin
      offset_next = page_offset;
    end else begin
      offset_next = backlog_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rl_offset <= '0;
    end else begin
      rl_offset <= offset_next;
    end
  end

endmodule
