// Three of four logic cells are SLVT. Taps and decap bring the share of all
// instances to 3 of 16, so only the count over logic cells exceeds 25%.
module slvt_diluted (a, b, y);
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
  INVx1_ASAP7_75t_L u_spare (
    .A(a),
    .Y()
  );
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  TAPCELL_ASAP7_75t_L u_tap_2 ();
  TAPCELL_ASAP7_75t_L u_tap_3 ();
  TAPCELL_ASAP7_75t_L u_tap_4 ();
  TAPCELL_ASAP7_75t_L u_tap_5 ();
  TAPCELL_ASAP7_75t_L u_tap_6 ();
  TAPCELL_ASAP7_75t_L u_tap_7 ();
  DECAPx2_ASAP7_75t_L u_decap_0 ();
  DECAPx2_ASAP7_75t_L u_decap_1 ();
  DECAPx2_ASAP7_75t_L u_decap_2 ();
  DECAPx2_ASAP7_75t_L u_decap_3 ();
endmodule
