module ipred (clk,
    haddr,
    hrdata);
 input clk;
 input [2:2] haddr;
 output [0:0] hrdata;

 wire \u_ahb.read_d ;
 wire \u_ahb.read_q ;

 INVx1_ASAP7_75t_R \u_ahb.read_inv  (.A(haddr[2]),
    .Y(\u_ahb.read_d ));
 DFFHQNx1_ASAP7_75t_R \u_ahb.hrdata_q  (.CLK(clk),
    .D(\u_ahb.read_d ),
    .QN(\u_ahb.read_q ));
 BUFx2_ASAP7_75t_R output1 (.A(\u_ahb.read_q ),
    .Y(hrdata[0]));
endmodule
