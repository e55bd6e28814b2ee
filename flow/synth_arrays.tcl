# Register arrays to flops, before synthesis (SYNTH_CANONICALIZE_TCL)

# Synthesis would take every register array for a memory. It packs an array
# whose entries are all read at once into words of several entries and names
# each flop by word and bit, so entry_tag[1][0] holds a bit of another entry,
# and it folds registers at an array's read port into the port. The netlist
# then no longer matches the RTL by register name, so we map the arrays here.
memory_collect
memory_map
