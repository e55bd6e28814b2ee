# The small tree, with short wires
set netlist tests/cases/checks/clock_tree.v
set top clock_case
set die {0 0 60 60}
set core {2 2 58 58}
set placements {
  u_sram   {30 4}
  u_memory {26 45.9}
}
