// ==============================================================================
// floorplan_bad.v
// Bad case: netlist behind the faulty floorplan layout
// ==============================================================================

module floorplan_bad (input clk, input scan_in, output scan_out, input s_axis_tvalid);
  wire q;
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(s_axis_tvalid), .SE(1'b0), .SI(scan_in), .QN(q));
  fakeram7_128x64 u_ram (.clk(clk));
  BUFx2_ASAP7_75t_L u_buffer (.A(q), .Y(scan_out));
endmodule
