module ipred (clk,
    scan_en,
    desc_valid,
    desc_ready);
 input clk;
 input scan_en;
 input desc_valid;
 output desc_ready;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;

 ICGx1_ASAP7_75t_R \u_sequencer.u_port_gate.u_icg  (.CLK(clk),
    .ENA(desc_valid),
    .SE(scan_en),
    .GCLK(_001_));
 BUFx4_ASAP7_75t_R clkbuf_0__001_ (.A(_001_),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_sequencer.ready$_DFF_P_  (.CLK(_002_),
    .D(desc_valid),
    .SE(scan_en),
    .SI(_004_),
    .QN(_003_));
 SDFHx1_ASAP7_75t_R \u_datapath.u_lane[0].operand[0]$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .SE(scan_en),
    .SI(_003_),
    .QN(desc_ready));
 SDFHx1_ASAP7_75t_R \u_datapath.u_lane[0].operand[1]$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .SE(scan_en),
    .SI(desc_ready),
    .QN(_004_));
endmodule
