set build $::env(BUILD)
set lef_path $::env(VIEW_LEF)
set supply_layers {M8 M9}

# ABSTRACT
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $lef_path

# SUPPLY PINS
# The writer gives the supply nets their M9 pins only. The abstract takes every M8 and M9 strap of the supply
# nets as a pin shape in place of them, so that the pins show the whole mesh that the chip's grid lands on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {![$net isSpecial] || $type ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend shapes $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {format %.3f [expr {$value / double($dbu)}]}]
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      puts "ERROR net [$net getName] has no $layer straps"
      exit 1
    }
  }
  set text [list "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT"]
  foreach layer $supply_layers {
    lappend text "      LAYER $layer ;"
    foreach rect [dict get $shapes $layer] {
      lappend text "        RECT  [join $rect { }] ;"
    }
  }
  lappend text "    END" "  END [$net getName]"
  dict set pins [$net getName] [join $text \n]
}

# The writer's own supply pins are dropped, and the straps go in ahead of the obstructions.
set file [open $lef_path]
set lines [split [read $file] \n]
close $file
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq "  END $skip"} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $pins $name]} {
    set skip $name
    continue
  }
  if {$line eq "  OBS"} {
    lappend kept {*}[split [join [dict values $pins] \n] \n]
    set placed 1
  }
  lappend kept $line
}
if {![info exists placed]} {
  puts "ERROR $lef_path has no obstructions"
  exit 1
}
set file [open $lef_path w]
puts -nonewline $file [join $kept \n]
close $file
puts "supply pins [dict keys $pins] on $supply_layers"
