# A square core of 60 x 60 um, about 39% used, in an L-shaped die
set netlist tests/cases/checks/outline_cells.v
set top outline_cells
set die {0 0 64 64}
set core {2 2 62 62}
set placements {
  u_left_sram  {10 3}
  u_right_sram {40 3}
}
set die_outline {0 0 64 0 64 40 50 40 50 64 0 64}
