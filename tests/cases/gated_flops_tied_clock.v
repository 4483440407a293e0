// A spare flop tied off by plan, and a sequencer register whose clock is tied low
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
 wire _005_;
 wire spare_00_zero;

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
 TIELOx1_ASAP7_75t_R \u_sequencer.tie_clock  (.L(_005_));
 SDFHx1_ASAP7_75t_R \u_sequencer.held$_DFF_P_  (.CLK(_005_),
    .D(_003_),
    .SE(scan_en),
    .SI(_003_),
    .QN(_004_));
 TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_zero));
 SDFHx1_ASAP7_75t_R spare_00_flop (.CLK(spare_00_zero),
    .D(spare_00_zero),
    .SE(spare_00_zero),
    .SI(spare_00_zero),
    .QN());
 ICGx1_ASAP7_75t_R spare_00_clock_gate (.CLK(spare_00_zero),
    .ENA(spare_00_zero),
    .SE(spare_00_zero),
    .GCLK());
 INVx1_ASAP7_75t_R u_sequencer_out (.A(_004_),
    .Y(desc_ready));
endmodule
