module ipred (clk,
    desc_valid,
    desc_ready);
 input clk;
 input desc_valid;
 output desc_ready;

 wire _001_;
 wire _002_;
 wire _003_;

 INVx1_ASAP7_75t_SL \u_sequencer._101_  (.A(desc_valid),
    .Y(_001_));
 INVx2_ASAP7_75t_SL \u_sequencer._102_  (.A(_001_),
    .Y(_002_));
 BUFx2_ASAP7_75t_SL \u_sequencer._103_  (.A(_002_),
    .Y(_003_));
 SDFHx1_ASAP7_75t_R \u_sequencer.ready$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .SE(1'b0),
    .SI(1'b0),
    .QN(desc_ready));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
endmodule
