# A core of about 64.2 x 45.6 um (1.4:1) in a rectangular die, about 48% used
set netlist tests/cases/checks/outline_cells.v
set top outline_cells
set die {0 0 68.26 49.9}
set core {2 2 66.26 47.9}
set placements {
  u_left_sram  {10 3}
  u_right_sram {40 3}
}
