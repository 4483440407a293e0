// Netlist of the release diff selftest without the previous release's instance u_ahb.read_inv
module ipred (clk,
    haddr,
    hrdata);
 input clk;
 input [2:2] haddr;
 output [0:0] hrdata;

 wire \u_ahb.read_d ;
 wire \u_ahb.read_q ;
 wire \u_ahb.u_revision.metal0_lo ;
 wire eco_rev_hit_y;

 DFFHQNx1_ASAP7_75t_R \u_ahb.hrdata_q  (.CLK(clk),
    .D(\u_ahb.read_d ),
    .QN(\u_ahb.read_q ));
 TIELOx1_ASAP7_75t_R \u_ahb.u_revision.u_metal0_lo  (.L(\u_ahb.u_revision.metal0_lo ));
 NAND2xp5_ASAP7_75t_R eco_rev_hit (.A(haddr[2]),
    .B(\u_ahb.u_revision.metal0_lo ),
    .Y(eco_rev_hit_y));
 INVx1_ASAP7_75t_R spare_00_inv0 (.A(),
    .Y());
 BUFx2_ASAP7_75t_R output1 (.A(\u_ahb.read_q ),
    .Y(hrdata[0]));
endmodule
