// Release revision from tie-cell pairs. Every bit has its own TIEHI and TIELO
// cell, and VALUE picks which one drives it; the other stays placed with its
// output open. A later metal-only change can then set any bit by moving the
// bit's wire from one cell of its pair to the other.
module ipred_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] revision
);

  logic [15:0] tie_high;
  logic [15:0] tie_low;

  // Base-layer revision, bits 15:8
  TIEHIx1_ASAP7_75t_R u_base7_hi (.H(tie_high[15]));
  TIELOx1_ASAP7_75t_R u_base7_lo (.L(tie_low[15]));
  TIEHIx1_ASAP7_75t_R u_base6_hi (.H(tie_high[14]));
  TIELOx1_ASAP7_75t_R u_base6_lo (.L(tie_low[14]));
  TIEHIx1_ASAP7_75t_R u_base5_hi (.H(tie_high[13]));
  TIELOx1_ASAP7_75t_R u_base5_lo (.L(tie_low[13]));
  TIEHIx1_ASAP7_75t_R u_base4_hi (.H(tie_high[12]));
  TIELOx1_ASAP7_75t_R u_base4_lo (.L(tie_low[12]));
  TIEHIx1_ASAP7_75t_R u_base3_hi (.H(tie_high[11]));
  TIELOx1_ASAP7_75t_R u_base3_lo (.L(tie_low[11]));
  TIEHIx1_ASAP7_75t_R u_base2_hi (.H(tie_high[10]));
  TIELOx1_ASAP7_75t_R u_base2_lo (.L(tie_low[10]));
  TIEHIx1_ASAP7_75t_R u_base1_hi (.H(tie_high[9]));
  TIELOx1_ASAP7_75t_R u_base1_lo (.L(tie_low[9]));
  TIEHIx1_ASAP7_75t_R u_base0_hi (.H(tie_high[8]));
  TIELOx1_ASAP7_75t_R u_base0_lo (.L(tie_low[8]));

  // Metal revision, bits 7:0
  TIEHIx1_ASAP7_75t_R u_metal7_hi (.H(tie_high[7]));
  TIELOx1_ASAP7_75t_R u_metal7_lo (.L(tie_low[7]));
  TIEHIx1_ASAP7_75t_R u_metal6_hi (.H(tie_high[6]));
  TIELOx1_ASAP7_75t_R u_metal6_lo (.L(tie_low[6]));
  TIEHIx1_ASAP7_75t_R u_metal5_hi (.H(tie_high[5]));
  TIELOx1_ASAP7_75t_R u_metal5_lo (.L(tie_low[5]));
  TIEHIx1_ASAP7_75t_R u_metal4_hi (.H(tie_high[4]));
  TIELOx1_ASAP7_75t_R u_metal4_lo (.L(tie_low[4]));
  TIEHIx1_ASAP7_75t_R u_metal3_hi (.H(tie_high[3]));
  TIELOx1_ASAP7_75t_R u_metal3_lo (.L(tie_low[3]));
  TIEHIx1_ASAP7_75t_R u_metal2_hi (.H(tie_high[2]));
  TIELOx1_ASAP7_75t_R u_metal2_lo (.L(tie_low[2]));
  TIEHIx1_ASAP7_75t_R u_metal1_hi (.H(tie_high[1]));
  TIELOx1_ASAP7_75t_R u_metal1_lo (.L(tie_low[1]));
  TIEHIx1_ASAP7_75t_R u_metal0_hi (.H(tie_high[0]));
  TIELOx1_ASAP7_75t_R u_metal0_lo (.L(tie_low[0]));

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      revision[k] = VALUE[k] ? tie_high[k] : tie_low[k];
    end
  end

endmodule
