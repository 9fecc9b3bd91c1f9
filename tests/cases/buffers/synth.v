module lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_lane.first$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(n1)
  );
  INVxp33_ASAP7_75t_R _000001_ (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_lane.copy[0]$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q)
  );
  DFFHQNx1_ASAP7_75t_R \u_lane.copy[1]$_DFF_P_  (
    .CLK(clk),
    .D(n2)
  );
endmodule
