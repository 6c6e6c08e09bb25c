# A clock net is a leaf if it reaches a cell that drives no clock net, which is a register
# or an SRAM. The others, from the clock port down to the last buffer level and into the
# clock gates, form the trunk. A partition's clock pin leads into its own tree, so the
# top's nets into the partitions are trunk.
proc clock_net_class { net } {
  foreach pin [$net getITerms] {
    if { [$pin getIoType] != "INPUT" || [[[$pin getInst] getMaster] getName] == "ce_part" } {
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

# The clock port behind a clock pin, back through the clock tree and the clock gates
proc clock_port { pin } {
  set net [$pin getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [lindex [lmap item [$net getITerms] { expr { [$item isOutputSignal] ? $item : [continue] } }] 0]
    set cell [$driver getInst]
    set input [$cell findITerm [expr { [$cell findITerm CLK] != "NULL" ? "CLK" : "A" }]]
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock nets of the level, from its clock ports down through buffers and clock gates
proc clock_tree_nets { block } {
  set nets [lmap port $::env(CLOCK_PORT) { [$block findBTerm $port] getNet }]
  set seen [dict create]
  set tree {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}
