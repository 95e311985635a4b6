// written by make_cases.py
module aquarius_duc(clk, scan_en, comp_r, dac_data);
  input clk;
  input scan_en;
  input [1:0] comp_r;
  output [1:0] dac_data;
  wire dac_q_0;
  wire dac_q_1;
  wire sum_0;
  wire sum_1;
  wire term0_0_0;
  wire term0_0_1;
  wire term0_10_0;
  wire term0_10_1;
  wire term0_11_0;
  wire term0_11_1;
  wire term0_1_0;
  wire term0_1_1;
  wire term0_2_0;
  wire term0_2_1;
  wire term0_3_0;
  wire term0_3_1;
  wire term0_4_0;
  wire term0_4_1;
  wire term0_5_0;
  wire term0_5_1;
  wire term0_6_0;
  wire term0_6_1;
  wire term0_7_0;
  wire term0_7_1;
  wire term0_8_0;
  wire term0_8_1;
  wire term0_9_0;
  wire term0_9_1;
  wire term1_0_0;
  wire term1_0_1;
  wire term1_10_0;
  wire term1_10_1;
  wire term1_11_0;
  wire term1_11_1;
  wire term1_12_0;
  wire term1_12_1;
  wire term1_1_0;
  wire term1_1_1;
  wire term1_2_0;
  wire term1_2_1;
  wire term1_3_0;
  wire term1_3_1;
  wire term1_4_0;
  wire term1_4_1;
  wire term1_5_0;
  wire term1_5_1;
  wire term1_6_0;
  wire term1_6_1;
  wire term1_7_0;
  wire term1_7_1;
  wire term1_8_0;
  wire term1_8_1;
  wire term1_9_0;
  wire term1_9_1;
  wire term2_0_0;
  wire term2_0_1;
  wire term2_10_0;
  wire term2_10_1;
  wire term2_11_0;
  wire term2_11_1;
  wire term2_12_0;
  wire term2_12_1;
  wire term2_13_0;
  wire term2_13_1;
  wire term2_1_0;
  wire term2_1_1;
  wire term2_2_0;
  wire term2_2_1;
  wire term2_3_0;
  wire term2_3_1;
  wire term2_4_0;
  wire term2_4_1;
  wire term2_5_0;
  wire term2_5_1;
  wire term2_6_0;
  wire term2_6_1;
  wire term2_7_0;
  wire term2_7_1;
  wire term2_8_0;
  wire term2_8_1;
  wire term2_9_0;
  wire term2_9_1;
  wire x_delay_0_0;
  wire x_delay_0_1;
  wire x_delay_10_0;
  wire x_delay_10_1;
  wire x_delay_11_0;
  wire x_delay_11_1;
  wire x_delay_1_0;
  wire x_delay_1_1;
  wire x_delay_2_0;
  wire x_delay_2_1;
  wire x_delay_3_0;
  wire x_delay_3_1;
  wire x_delay_4_0;
  wire x_delay_4_1;
  wire x_delay_5_0;
  wire x_delay_5_1;
  wire x_delay_6_0;
  wire x_delay_6_1;
  wire x_delay_7_0;
  wire x_delay_7_1;
  wire x_delay_8_0;
  wire x_delay_8_1;
  wire x_delay_9_0;
  wire x_delay_9_1;
  wire x_q_0;
  wire x_q_1;
  DFFHQNx1_ASAP7_75t_L \u_pd.x_input[0]$_DFF_P_  (
    .CLK(clk),
    .D(comp_r[0]),
    .QN(x_q_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_0),
    .QN(x_delay_0_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[1][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_0_0),
    .QN(x_delay_1_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[2][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_1_0),
    .QN(x_delay_2_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[3][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_2_0),
    .QN(x_delay_3_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[4][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_3_0),
    .QN(x_delay_4_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[5][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_4_0),
    .QN(x_delay_5_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[6][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_5_0),
    .QN(x_delay_6_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[7][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_6_0),
    .QN(x_delay_7_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[8][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_7_0),
    .QN(x_delay_8_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[9][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_8_0),
    .QN(x_delay_9_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[10][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_9_0),
    .QN(x_delay_10_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[11][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_10_0),
    .QN(x_delay_11_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_0),
    .QN(term0_0_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[1][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_0_0),
    .QN(term0_1_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[2][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_1_0),
    .QN(term0_2_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[3][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_2_0),
    .QN(term0_3_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[4][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_3_0),
    .QN(term0_4_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[5][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_4_0),
    .QN(term0_5_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[6][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_5_0),
    .QN(term0_6_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[7][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_6_0),
    .QN(term0_7_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[8][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_7_0),
    .QN(term0_8_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[9][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_8_0),
    .QN(term0_9_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[10][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_9_0),
    .QN(term0_10_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[11][0]$_DFF_P_  (
    .CLK(clk),
    .D(term0_10_0),
    .QN(term0_11_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_0),
    .QN(term1_0_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[1][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_0_0),
    .QN(term1_1_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[2][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_1_0),
    .QN(term1_2_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[3][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_2_0),
    .QN(term1_3_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[4][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_3_0),
    .QN(term1_4_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[5][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_4_0),
    .QN(term1_5_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[6][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_5_0),
    .QN(term1_6_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[7][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_6_0),
    .QN(term1_7_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[8][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_7_0),
    .QN(term1_8_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[9][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_8_0),
    .QN(term1_9_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[10][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_9_0),
    .QN(term1_10_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[11][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_10_0),
    .QN(term1_11_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[12][0]$_DFF_P_  (
    .CLK(clk),
    .D(term1_11_0),
    .QN(term1_12_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_0),
    .QN(term2_0_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[1][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_0_0),
    .QN(term2_1_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[2][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_1_0),
    .QN(term2_2_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[3][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_2_0),
    .QN(term2_3_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[4][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_3_0),
    .QN(term2_4_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[5][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_4_0),
    .QN(term2_5_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[6][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_5_0),
    .QN(term2_6_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[7][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_6_0),
    .QN(term2_7_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[8][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_7_0),
    .QN(term2_8_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[9][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_8_0),
    .QN(term2_9_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[10][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_9_0),
    .QN(term2_10_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[11][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_10_0),
    .QN(term2_11_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[12][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_11_0),
    .QN(term2_12_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[13][0]$_DFF_P_  (
    .CLK(clk),
    .D(term2_12_0),
    .QN(term2_13_0)
  );
  OR4x1_ASAP7_75t_L sum_0 (
    .A(x_delay_11_0),
    .B(term0_11_0),
    .C(term1_12_0),
    .D(term2_13_0),
    .Y(sum_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.dac_data[0]$_SDFF_PP0_  (
    .CLK(clk),
    .D(sum_0),
    .QN(dac_q_0)
  );
  INVx1_ASAP7_75t_L port_inv_0 (
    .A(dac_q_0),
    .Y(dac_data[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_input[1]$_DFF_P_  (
    .CLK(clk),
    .D(comp_r[1]),
    .QN(x_q_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[0][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_1),
    .QN(x_delay_0_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[1][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_0_1),
    .QN(x_delay_1_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[2][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_1_1),
    .QN(x_delay_2_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[3][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_2_1),
    .QN(x_delay_3_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[4][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_3_1),
    .QN(x_delay_4_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[5][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_4_1),
    .QN(x_delay_5_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[6][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_5_1),
    .QN(x_delay_6_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[7][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_6_1),
    .QN(x_delay_7_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[8][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_7_1),
    .QN(x_delay_8_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[9][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_8_1),
    .QN(x_delay_9_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[10][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_9_1),
    .QN(x_delay_10_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.x_delay[11][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_delay_10_1),
    .QN(x_delay_11_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[0][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_1),
    .QN(term0_0_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[1][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_0_1),
    .QN(term0_1_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[2][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_1_1),
    .QN(term0_2_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[3][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_2_1),
    .QN(term0_3_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[4][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_3_1),
    .QN(term0_4_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[5][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_4_1),
    .QN(term0_5_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[6][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_5_1),
    .QN(term0_6_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[7][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_6_1),
    .QN(term0_7_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[8][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_7_1),
    .QN(term0_8_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[9][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_8_1),
    .QN(term0_9_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[10][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_9_1),
    .QN(term0_10_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term0[11][1]$_DFF_P_  (
    .CLK(clk),
    .D(term0_10_1),
    .QN(term0_11_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[0][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_1),
    .QN(term1_0_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[1][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_0_1),
    .QN(term1_1_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[2][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_1_1),
    .QN(term1_2_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[3][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_2_1),
    .QN(term1_3_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[4][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_3_1),
    .QN(term1_4_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[5][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_4_1),
    .QN(term1_5_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[6][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_5_1),
    .QN(term1_6_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[7][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_6_1),
    .QN(term1_7_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[8][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_7_1),
    .QN(term1_8_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[9][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_8_1),
    .QN(term1_9_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[10][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_9_1),
    .QN(term1_10_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[11][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_10_1),
    .QN(term1_11_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term1[12][1]$_DFF_P_  (
    .CLK(clk),
    .D(term1_11_1),
    .QN(term1_12_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[0][1]$_DFF_P_  (
    .CLK(clk),
    .D(x_q_1),
    .QN(term2_0_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[1][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_0_1),
    .QN(term2_1_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[2][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_1_1),
    .QN(term2_2_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[3][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_2_1),
    .QN(term2_3_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[4][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_3_1),
    .QN(term2_4_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[5][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_4_1),
    .QN(term2_5_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[6][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_5_1),
    .QN(term2_6_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[7][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_6_1),
    .QN(term2_7_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[8][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_7_1),
    .QN(term2_8_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[9][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_8_1),
    .QN(term2_9_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[10][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_9_1),
    .QN(term2_10_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[11][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_10_1),
    .QN(term2_11_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[12][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_11_1),
    .QN(term2_12_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.term2[13][1]$_DFF_P_  (
    .CLK(clk),
    .D(term2_12_1),
    .QN(term2_13_1)
  );
  OR4x1_ASAP7_75t_L sum_1 (
    .A(x_delay_11_1),
    .B(term0_11_1),
    .C(term1_12_1),
    .D(term2_13_1),
    .Y(sum_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_pd.dac_data[1]$_SDFF_PP0_  (
    .CLK(clk),
    .D(sum_1),
    .QN(dac_q_1)
  );
  INVx1_ASAP7_75t_L port_inv_1 (
    .A(dac_q_1),
    .Y(dac_data[1])
  );
endmodule
