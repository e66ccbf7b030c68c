// ----------------------------------------------------------------
// flop_polarity.v: flop that stores its inverted value
// ----------------------------------------------------------------
module \$__DFF_INV_P_ (input C, input D, output Q);
  wire d_inverted;
  wire q_inverted;

  \$_NOT_ d_inverter (.A(D), .Y(d_inverted));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(d_inverted), .Q(q_inverted));
  \$_NOT_ q_inverter (.A(q_inverted), .Y(Q));
endmodule
