# A clock net is a leaf if it reaches a cell that drives no clock net, which is a register
# or an SRAM. The others, from the clock port down to the last buffer level and into the
# clock gates, form the trunk.
proc clock_net_class { net } {
  foreach pin [$net getITerms] {
    if { [$pin getIoType] != "INPUT" } {
      continue
    }
    set drives_clock 0
    foreach output [[$pin getInst] getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
        set drives_clock 1
      }
    }
    if { !$drives_clock } {
      return leaf
    }
  }
  return trunk
}
