// Bad case for scripts/vt_mix.py: two of three cells are SLVT (67%), over
// the specification's 32%; the script must fail on it.
module vt_mix_slvt_heavy (input a, output y);
  wire n1, n2;
  BUFx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
endmodule
