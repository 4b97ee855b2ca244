module fse_tile (clk,
    rst_n,
    scan_en,
    test_mode,
    tin_valid,
    tout_valid,
    scan_in,
    scan_out,
    tin_data,
    tout_data);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input tin_valid;
 output tout_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [3:0] tin_data;
 output [3:0] tout_data;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire scan_head;
 wire \u_window.in_q[0] ;
 wire \u_window.in_q[1] ;
 wire \u_lookup.nu_q[0] ;
 wire \u_update.a_q[0] ;
 wire [1:0] enable_tree;

 assign scan_head = scan_in[2];
 assign tout_data[3] = _003_;
 assign scan_out[2] = \u_lookup.nu_q[0] ;
 BUFx2_ASAP7_75t_L hold1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_L input3 (.A(scan_in[1]),
    .Y(net3));
 INVx1_ASAP7_75t_L _100_ (.A(scan_head),
    .Y(net4));
 INVx2_ASAP7_75t_SL _101_ (.A(net4),
    .Y(net5));
 BUFx4f_ASAP7_75t_L input4 (.A(scan_in[3])
    .Y(net6));
 BUFx6f_ASAP7_75t_L input5 (.A(scan_en),
    .Y(net7));
 BUFx4_ASAP7_75t_L max_cap6 (.A(net7),
    .Y(enable_tree[0]));
 BUFx4_ASAP7_75t_L max_cap7 (.A(net7),
    .Y(enable_tree[1]));
 INVx1_ASAP7_75t_L _102_ (.A(enable_tree[1]),
    .Y(net8));
 INVx1_ASAP7_75t_L _103_ (.A(net8),
    .Y(net9));
 AND2x2_ASAP7_75t_L _104_ (.A(tin_data[0]),
    .B(1'b1),
    .Y(_000_));
 NAND2x1_ASAP7_75t_L _105_ (.A(tin_data[1]),
    .B(tin_valid),
    .Y(_001_));
 XOR2x1_ASAP7_75t_L _106_ (.A(tin_data[2]),
    .B(tin_data[3]),
    .Y(_002_));
 SDFHx1_ASAP7_75t_L \u_window.in_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_window.in_q[0] ),
    .D(_000_),
    .SE(enable_tree[0]),
    .SI(net2));
 SDFHx1_ASAP7_75t_L \u_window.in_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_window.in_q[1] ),
    .D(_001_),
    .SE(enable_tree[0]),
    .SI(\u_window.in_q[0] ));
 SDFHx1_ASAP7_75t_L \u_lookup.nu_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_lookup.nu_q[0] ),
    .D(_002_),
    .SE(net9),
    .SI(net5));
 SDFHx2_ASAP7_75t_L \u_update.a_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_update.a_q[0] ),
    .D(\u_window.in_q[1] ),
    .SE(enable_tree[1]),
    .SI(net3));
 SDFHx1_ASAP7_75t_L \u_update.a_q[1]$_DFF_P_  (.CLK(clk),
    .QN(_003_),
    .D(\u_update.a_q[0] ),
    .SE(enable_tree[1]),
    .SI(net6));
 BUFx2_ASAP7_75t_L output8 (.A(\u_window.in_q[1] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output9 (.A(\u_update.a_q[0] ),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L output10 (.A(_003_),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L output11 (.A(\u_window.in_q[0] ),
    .Y(tout_data[0]));
 BUFx2_ASAP7_75t_L output12 (.A(\u_window.in_q[1] ),
    .Y(tout_data[1]));
 BUFx2_ASAP7_75t_L output13 (.A(\u_lookup.nu_q[0] ),
    .Y(tout_data[2]));
 TIELOx1_ASAP7_75t_L _107_ (.L(net10));
 BUFx2_ASAP7_75t_L output14 (.A(net10),
    .Y(tout_valid));
endmodule
