// Integration shell around the fhc_top macro

module fhc_shell (
  input  core_clk,
  input  mac_clk,
  input  apb_clk,
  input  core_d,
  input  mac_d,
  input  apb_d,
  output core_q,
  output mac_q,
  output apb_q
);

  wire [76:0] scan_in;
  wire [76:0] scan_out;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire m_axis_tready;
  wire m_axis_tvalid;

  // Scan chain ends on core_clk
  DFFHQNx1_ASAP7_75t_R core_launch (.CLK(core_clk), .D(core_d), .QN(scan_in[0]));
  DFFHQNx1_ASAP7_75t_R core_capture (.CLK(core_clk), .D(scan_out[0]), .QN(core_q));

  // AXI4-Stream handshake on mac_clk
  DFFHQNx1_ASAP7_75t_R mac_launch (.CLK(mac_clk), .D(mac_d), .QN(m_axis_tready));
  DFFHQNx1_ASAP7_75t_R mac_capture (.CLK(mac_clk), .D(m_axis_tvalid), .QN(mac_q));

  // APB data bit 0 on apb_clk
  DFFHQNx1_ASAP7_75t_R apb_launch (.CLK(apb_clk), .D(apb_d), .QN(apb_pwdata[0]));
  DFFHQNx1_ASAP7_75t_R apb_capture (.CLK(apb_clk), .D(apb_prdata[0]), .QN(apb_q));

  fhc_top u_top (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .apb_clk(apb_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axis_tready(m_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata)
  );

endmodule
