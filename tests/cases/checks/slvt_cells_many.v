// Three SLVT logic cells of eight
module slvt_cells;
  INVx1_ASAP7_75t_L u_inverter0 ();
  INVx1_ASAP7_75t_SL u_inverter1 ();
  NAND2x1_ASAP7_75t_L u_nand ();
  DFFHQNx1_ASAP7_75t_L u_flop0 ();
  DFFHQNx1_ASAP7_75t_L u_flop1 ();
  DFFHQNx1_ASAP7_75t_L u_flop2 ();
  BUFx2_ASAP7_75t_SL u_fast_buffer0 ();
  BUFx2_ASAP7_75t_SL u_fast_buffer1 ();
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
