// One SLVT logic cell of five; the SLVT fill, decap and tap cells count for nothing
module slvt_cells;
  INVx1_ASAP7_75t_L u_inverter0 ();
  INVx1_ASAP7_75t_L u_inverter1 ();
  NAND2x1_ASAP7_75t_L u_nand ();
  DFFHQNx1_ASAP7_75t_L u_flop ();
  BUFx2_ASAP7_75t_SL u_fast_buffer ();
  FILLER_ASAP7_75t_SL u_fill0 ();
  FILLER_ASAP7_75t_SL u_fill1 ();
  DECAPx2_ASAP7_75t_SL u_decap ();
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule
