// Netlist without banned cells
module banned_case (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire sum;

  OA22x2_ASAP7_75t_L u_or_and (.A1(a), .A2(b), .B1(c), .B2(d), .Y(sum));
  INVx1_ASAP7_75t_L u_invert (.A(sum), .Y(y));
endmodule
