// ==============================================================================
// slvt_heavy.v
// Bad case: netlist with too many SLVT cells
// ==============================================================================

module slvt_heavy (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(y));
endmodule
