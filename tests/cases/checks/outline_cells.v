// Two SRAMs with a few cells and taps, about 1,420 um2
module outline_cells;
  fakeram_256x64 u_left_sram ();
  fakeram_256x64 u_right_sram ();
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  DFFHQNx1_ASAP7_75t_L u_flop0 ();
  DFFHQNx1_ASAP7_75t_L u_flop1 ();
  FILLER_ASAP7_75t_L u_fill ();
endmodule
