# 20% SLVT logic cells
set netlist tests/cases/checks/slvt_cells.v
set top slvt_cells
set die {0 0 20 20}
set core {2 2 18 18}
