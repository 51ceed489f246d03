set design $::env(CHECK_DESIGN)
set model_corner [string toupper $::env(CHECK_CORNERS)]
set model_path $::env(VIEW_LIB)

# FLAT TIMING
# The tile's routed netlist and parasitics stand under each of its instances, so that the model's arcs and clock
# tree delays reach the tiles' own registers.
source checks/flat_session.tcl

# MODEL
write_timing_model -library_name ${design}_$model_corner -cell_name $design $model_path

# SUPPLY PINS
# A design linked from Liberty has no supply nets, so the model is given VDD and VSS at the corner's own voltage
# by hand, as the writer gives them from a database.
set file [open $model_path]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
  lappend kept $line
  if {[regexp {^  nom_voltage : ([\d.]+);} $line -> volts]} {
    lappend kept "" "  voltage_map(\"VDD\", $volts);" "  voltage_map(\"VSS\", 0.00);"
  }
  if {[string match "*timing_model_type : extracted;" $line]} {
    lappend kept "    pg_pin(\"VDD\") \{" "      pg_type : primary_power;" "      voltage_name : \"VDD\";" "    \}" \
      "    pg_pin(\"VSS\") \{" "      pg_type : primary_ground;" "      voltage_name : \"VSS\";" "    \}"
  }
}
if {![info exists volts] || [llength $kept] != [llength $lines] + 11} {
  puts "ERROR $model_path has no nominal voltage or no cell to take the supply pins"
  exit 1
}
set file [open $model_path w]
puts -nonewline $file [join $kept \n]
close $file
