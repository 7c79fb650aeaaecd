// Netlist with one banned cell
module banned_case (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire sum;

  OA22x2_ASAP7_75t_L u_or_and (.A1(a), .A2(b), .B1(c), .B2(d), .Y(sum));
  OAI22x1_ASAP7_75t_L u_banned (.A1(a), .A2(b), .B1(c), .B2(sum), .Y(y));
endmodule
