// Bad case of the revision tie-cell check: u_metal3_lo is missing from its pair
module ipred(hrdata);
  output [15:0] hrdata;
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base7_hi  (
    .H(\u_ahb.u_revision.open_base7_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base7_lo  (
    .L(hrdata[15])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base6_hi  (
    .H(\u_ahb.u_revision.open_base6_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base6_lo  (
    .L(hrdata[14])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base5_hi  (
    .H(\u_ahb.u_revision.open_base5_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base5_lo  (
    .L(hrdata[13])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base4_hi  (
    .H(\u_ahb.u_revision.open_base4_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base4_lo  (
    .L(hrdata[12])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base3_hi  (
    .H(\u_ahb.u_revision.open_base3_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base3_lo  (
    .L(hrdata[11])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base2_hi  (
    .H(\u_ahb.u_revision.open_base2_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base2_lo  (
    .L(hrdata[10])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base1_hi  (
    .H(\u_ahb.u_revision.open_base1_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base1_lo  (
    .L(hrdata[9])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_base0_hi  (
    .H(hrdata[8])
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_base0_lo  (
    .L(\u_ahb.u_revision.open_base0_lo )
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal7_hi  (
    .H(\u_ahb.u_revision.open_metal7_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal7_lo  (
    .L(hrdata[7])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal6_hi  (
    .H(\u_ahb.u_revision.open_metal6_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal6_lo  (
    .L(hrdata[6])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal5_hi  (
    .H(\u_ahb.u_revision.open_metal5_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal5_lo  (
    .L(hrdata[5])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal4_hi  (
    .H(\u_ahb.u_revision.open_metal4_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal4_lo  (
    .L(hrdata[4])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal3_hi  (
    .H(\u_ahb.u_revision.open_metal3_hi )
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal2_hi  (
    .H(\u_ahb.u_revision.open_metal2_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal2_lo  (
    .L(hrdata[2])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal1_hi  (
    .H(\u_ahb.u_revision.open_metal1_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal1_lo  (
    .L(hrdata[1])
  );
  TIEHIx1_ASAP7_75t_R \u_ahb.u_revision.u_metal0_hi  (
    .H(\u_ahb.u_revision.open_metal0_hi )
  );
  TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal0_lo  (
    .L(hrdata[0])
  );
endmodule
