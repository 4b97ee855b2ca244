module fse_top (clk,
    rst_n,
    scan_en,
    test_mode,
    cur_valid,
    res_valid,
    cur_data,
    res_data,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input cur_valid;
 output res_valid;
 input [3:0] cur_data;
 output [3:0] res_data;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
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
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire net15;
 wire \tile_scan_in[4] ;
 wire \tile_scan_in[5] ;
 wire \tile_scan_in[6] ;
 wire \tile_scan_in[7] ;
 wire \u_seq.state_q[0] ;
 wire \u_seq.state_q[1] ;
 wire [3:0] \g_ring[0].tout ;
 wire [3:0] \g_ring[1].tout ;
 wire \g_ring[0].valid ;
 wire \g_ring[1].valid ;
 wire [1:0] tile_scan_out;

 assign scan_out[3:2] = tile_scan_out;
 assign res_data = \g_ring[1].tout ;
 BUFx6f_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx6f_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(net2));
 BUFx6f_ASAP7_75t_L input3 (.A(scan_in[2]),
    .Y(net3));
 BUFx6f_ASAP7_75t_L input4 (.A(scan_in[3]),
    .Y(net4));
 BUFx2_ASAP7_75t_L hold5 (.A(scan_in[4]),
    .Y(net5));
 BUFx6f_ASAP7_75t_L input6 (.A(net5),
    .Y(net6));
 BUFx6f_ASAP7_75t_L input7 (.A(scan_in[5]),
    .Y(net7));
 BUFx6f_ASAP7_75t_L input8 (.A(scan_en),
    .Y(net8));
 BUFx12f_ASAP7_75t_L max_cap9 (.A(net8),
    .Y(net9));
 BUFx12f_ASAP7_75t_L max_cap10 (.A(net8),
    .Y(net10));
 BUFx6f_ASAP7_75t_L input11 (.A(test_mode),
    .Y(net11));
 BUFx6f_ASAP7_75t_L input12 (.A(rst_n),
    .Y(net12));
 fse_tile \g_ring[0].u_tile  (.clk(clk),
    .rst_n(net12),
    .scan_en(net9),
    .test_mode(net11),
    .tin_valid(cur_valid),
    .tout_valid(\g_ring[0].valid ),
    .scan_in({net4,
    net3,
    net2,
    net1}),
    .scan_out({\tile_scan_in[7] ,
    \tile_scan_in[6] ,
    \tile_scan_in[5] ,
    \tile_scan_in[4] }),
    .tin_data({1'b0,
    cur_data[2:0]}),
    .tout_data(\g_ring[0].tout ));
 fse_tile \g_ring[1].u_tile  (.clk(clk),
    .rst_n(net12),
    .scan_en(net10),
    .test_mode(net11),
    .tin_valid(\g_ring[0].valid ),
    .tout_valid(\g_ring[1].valid ),
    .scan_in({\tile_scan_in[7] ,
    \tile_scan_in[6] ,
    \tile_scan_in[5] ,
    \tile_scan_in[4] }),
    .scan_out({tile_scan_out,
    scan_out[1],
    scan_out[0]}),
    .tin_data(\g_ring[0].tout ),
    .tout_data(\g_ring[1].tout ));
 AND2x2_ASAP7_75t_L _100_ (.A(\g_ring[1].valid ),
    .B(cur_data[3]),
    .Y(_000_));
 OR2x2_ASAP7_75t_L _101_ (.A(\u_seq.state_q[0] ),
    .B(\g_ring[0].valid ),
    .Y(_001_));
 SDFHx1_ASAP7_75t_L \u_seq.state_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_seq.state_q[0] ),
    .D(_000_),
    .SE(net10),
    .SI(net6));
 SDFHx1_ASAP7_75t_L \u_seq.state_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_seq.state_q[1] ),
    .D(net6),
    .SE(net10),
    .SI(\u_seq.state_q[0] ));
 SDFHx1_ASAP7_75t_L \u_seq.done_q$_DFF_P_  (.CLK(clk),
    .QN(_002_),
    .D(\u_seq.state_q[1] ),
    .SE(net9),
    .SI(net7));
 BUFx2_ASAP7_75t_L output13 (.A(\u_seq.state_q[1] ),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L output14 (.A(_002_),
    .Y(net13));
 BUFx2_ASAP7_75t_L output15 (.A(net13),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_L output16 (.A(_002_),
    .Y(res_valid));
 TIEHIx1_ASAP7_75t_L _102_ (.H(net14));
 BUFx2_ASAP7_75t_L _103_ (.A(net14));
 BUFx2_ASAP7_75t_L _104_ (.A(net15));
endmodule
