source flow/setup.tcl
set ::clock_tree_built 1
load_stage 12_port_eco

# FILL
filler_placement $fill_cells
check_placement

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells $fill_cells $build/final.v
