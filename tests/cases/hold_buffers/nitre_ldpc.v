module nitre_ldpc (dec_clk,
    dec_rst_n,
    scan_en,
    s_axis_tvalid,
    sr_valid,
    s_axis_tdata,
    scan_in,
    m_axis_tdata);
 input dec_clk;
 input dec_rst_n;
 input scan_en;
 input s_axis_tvalid;
 output sr_valid;
 input [1:0] s_axis_tdata;
 input [0:0] scan_in;
 output [1:0] m_axis_tdata;

 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire _000004_;
 wire _000005_;
 wire _000006_;
 wire _000007_;
 wire _000008_;
 wire [1:0] _rd_;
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
 wire \u_decoder.u_core.state[0] ;
 wire gclk;

 // flops and clock gate
 SDFHx1_ASAP7_75t_R \u_decoder.u_core.state[0]$_DFF_P_  (.CLK(dec_clk),
    .QN(_000001_),
    .D(_000002_),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_decoder.u_core.state[1]$_DFF_P_  (.CLK(dec_clk),
    .QN(_000003_),
    .D(net9),
    .SE(scan_en),
    .SI(net10));
 DFFHQNx1_ASAP7_75t_R \u_fabric.count[3]$_DFF_P_  (.CLK(gclk),
    .QN(_000004_),
    .D(net5));
 DFFHQNx1_ASAP7_75t_R \u_fabric.valid$_DFF_P_  (.CLK(dec_clk),
    .QN(_000005_),
    .D(net6));
 ICGx1_ASAP7_75t_R \u_fabric.gate  (.CLK(dec_clk),
    .ENA(net7),
    .SE(scan_en),
    .GCLK(gclk));

 // logic
 INVx1_ASAP7_75t_R _10_ (.A(_000001_),
    .Y(\u_decoder.u_core.state[0] ));
 NAND2xp5_ASAP7_75t_R _11_ (.A(\u_decoder.u_core.state[0] ),
    .B(net10),
    .Y(_000002_));
 NOR2xp33_ASAP7_75t_R _12_ (.A(net2),
    .B(_000004_),
    .Y(_000006_));
 BUFx2_ASAP7_75t_R _13_ (.A(_000005_),
    .Y(_000007_));
 INVx1_ASAP7_75t_R _14_ (.A(_000003_),
    .Y(_000008_));
 TIELOx1_ASAP7_75t_R _15_ (.L(net12));

 // hold buffers
 HB1xp67_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold2 (.A(_000008_),
    .Y(net2));
 HB2xp67_ASAP7_75t_R hold3 (.A(net2),
    .Y(net3));
 HB1xp67_ASAP7_75t_R hold4 (.A(net3),
    .Y(net4));
 HB3xp67_ASAP7_75t_R hold5 (.A(s_axis_tdata[1]),
    .Y(net5));
 BUFx2_ASAP7_75t_R hold6 (.A(_000006_),
    .Y(net6));
 HB1xp67_ASAP7_75t_R hold7 (.A(_000007_),
    .Y(net7));
 HB2xp67_ASAP7_75t_R hold8 (.A(_000007_),
    .Y(net8));
 HB1xp67_ASAP7_75t_R hold9 (.A(s_axis_tvalid),
    .Y(net9));
 HB1xp67_ASAP7_75t_R hold10 (.A(_000002_),
    .Y(net10));
 HB2xp67_ASAP7_75t_R hold11 (.A(_000004_),
    .Y(net11));

 // macro
 fakeram_256x64 \u_decoder.u_core.u_dec_ram.u_ram  (.rd_out({_rd_[1],
    _rd_[0]}),
    .addr_in({1'b0,
    s_axis_tdata[0]}),
    .wd_in({net4,
    net12}),
    .we_in(dec_rst_n),
    .ce_in(dec_rst_n),
    .clk(dec_clk));

 assign m_axis_tdata[1] = net11;
 assign m_axis_tdata[0] = _rd_[0];
 assign sr_valid = net8;
endmodule
