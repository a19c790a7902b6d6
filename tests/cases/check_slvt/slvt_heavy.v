// Three of four instances are SLVT, against a limit of 25%.
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx2_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_SL u_buf (
    .A(n2),
    .Y(y)
  );
  TIEHIx1_ASAP7_75t_L u_tie (
    .H()
  );
endmodule
