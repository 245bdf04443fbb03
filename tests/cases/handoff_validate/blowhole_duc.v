// blowhole_duc.v: routed netlist, cut down
module blowhole_duc (clk_cfg,
    clk_core,
    ifft_rx_ready,
    rst_cfg_n,
    rst_core_n,
    scan_en,
    ifft_rx_c0_exp);
 input clk_cfg;
 input clk_core;
 output ifft_rx_ready;
 input rst_cfg_n;
 input rst_core_n;
 input scan_en;
 input [3:0] ifft_rx_c0_exp;

 wire _0001_;
 wire _0002_;

 DFFHQNx1_ASAP7_75t_R \u_ingress.ready_q$_DFF_P_  (.CLK(clk_core),
    .D(_0001_),
    .QN(_0002_));
 INVx1_ASAP7_75t_R _2370_ (.A(_0002_),
    .Y(ifft_rx_ready));
 AND2x2_ASAP7_75t_R _2371_ (.A(rst_core_n),
    .B(ifft_rx_c0_exp[3]),
    .Y(_0001_));
endmodule
