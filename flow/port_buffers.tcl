# PORT BUFFERS
# Every port that switches keeps a buffer of its own. buffer_ports gives none to an input whose only load is
# already a buffer, such as a repair buffer from placement, and setup repair may later remove that buffer
# (ahb_haddr[8] in top-closure-4). A stage that repairs timing calls this afterwards: inputs without a single
# buffer load get one from buffer_ports, which skips the others, and outputs that no buffer drives get one after
# their driver.
# The output buffer is the cell that buffer_ports uses.
proc keep_port_buffers {{buffer BUFx2_ASAP7_75t_L}} {
  buffer_ports -inputs
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name output_port
    incr added
  }
  puts "PORTS $added output ports given a buffer again"
}
