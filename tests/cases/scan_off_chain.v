// Sixteen good chains, a spare flop tied off by plan and one flop that no chain reaches
module ipred (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain0_first;
 wire chain1_first;
 wire chain2_first;
 wire chain3_first;
 wire chain4_first;
 wire chain5_first;
 wire chain6_first;
 wire chain7_first;
 wire chain8_first;
 wire chain9_first;
 wire chain10_first;
 wire chain11_first;
 wire chain12_first;
 wire chain13_first;
 wire chain14_first;
 wire chain15_first;
 wire spare_00_zero;

 SDFHx1_ASAP7_75t_R \u_stores.held[0]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[1]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_first),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_stores.held[2]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[3]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_first),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_stores.held[4]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[5]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_first),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_stores.held[6]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[7]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_first),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_stores.held[8]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[9]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_first),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_stores.held[10]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[11]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_first),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_stores.held[12]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[13]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_first),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_stores.held[14]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[15]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_first),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_stores.held[16]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain8_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[17]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain8_first),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_stores.held[18]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain9_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[19]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain9_first),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_stores.held[20]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain10_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[21]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain10_first),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_stores.held[22]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain11_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[23]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain11_first),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_stores.held[24]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain12_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[25]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain12_first),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_stores.held[26]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain13_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[27]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain13_first),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_stores.held[28]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain14_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[29]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain14_first),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_stores.held[30]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain15_first));
 SDFHx1_ASAP7_75t_R \u_stores.held[31]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain15_first),
    .QN(scan_out[15]));
 TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_zero));
 SDFHx1_ASAP7_75t_R spare_00_flop (.CLK(spare_00_zero),
    .D(spare_00_zero),
    .SE(spare_00_zero),
    .SI(spare_00_zero),
    .QN());
 SDFHx1_ASAP7_75t_R \u_stores.loose$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0),
    .QN());
endmodule
