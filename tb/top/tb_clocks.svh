// Clock generators

// Every edge is scheduled from an absolute time, so rounding to the time
// precision never accumulates into a period error.
function automatic real edge_delay(input real start_ns, input real period_ns, input longint edges);
  return start_ns + edges * period_ns / 2.0 - $realtime;
endfunction

initial begin : core_clock
  longint edges = 0;
  void'($value$plusargs("period_ns=%f", core_period_ns));
  #(0.211);
  forever begin
    core_clk = ~core_clk;
    edges++;
    #(edge_delay(0.211, core_period_ns, edges));
  end
end

// A run may speed up mac_clk so that the output no longer limits the framer
real mac_period_set = 0.0;

initial begin : mac_clock
  longint edges = 0;
  real start_ns = 0.437;
  real period_ns = mac_period_ns;
  #(start_ns);
  forever begin
    mac_clk = ~mac_clk;

    // Take a new period from a rising edge on
    if (mac_clk && (mac_period_set > 0.0 ? mac_period_set : mac_period_ns) != period_ns) begin
      period_ns = mac_period_set > 0.0 ? mac_period_set : mac_period_ns;
      start_ns = $realtime;
      edges = 0;
    end
    edges++;
    #(edge_delay(start_ns, period_ns, edges));
  end
end

initial begin : apb_clock
  longint edges = 0;
  #(1.093);
  forever begin
    apb_clk = ~apb_clk;
    edges++;
    #(edge_delay(1.093, apb_period_ns, edges));
  end
end

// The four DFE clusters share a nominal rate but have their own phase and
// sit a few ppm apart, so their edges slide across the core clock.
real dfe_period_set [4] = '{0.0, 0.0, 0.0, 0.0};

for (genvar lane = 0; lane < 4; lane++) begin : g_dfe_clock
  initial begin
    longint edges = 0;
    real start_ns = 0.173 + 0.389 * lane;
    real nominal_ns = dfe_period_ns * (1.0 + 3.0e-6 * lane);
    real period_ns = nominal_ns;
    dfe_clk[lane] = 1'b0;
    #(start_ns);
    forever begin
      dfe_clk[lane] = ~dfe_clk[lane];

      // Take a new period from this edge on
      if ((dfe_period_set[lane] > 0.0 ? dfe_period_set[lane] : nominal_ns) != period_ns) begin
        period_ns = dfe_period_set[lane] > 0.0 ? dfe_period_set[lane] : nominal_ns;
        start_ns = $realtime;
        edges = 0;
      end
      edges++;
      #(edge_delay(start_ns, period_ns, edges));
    end
  end
end
