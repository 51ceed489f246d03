source flow/setup.tcl
load_stage $::env(EQUIV_STAGE)

# SCAN OUTPUTS
# The RTL ties its scan outputs off, so they leave the netlist as they leave the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
