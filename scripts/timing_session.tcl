# SESSIONS
# Each corner and mode is timed in a session of its own, as sign-off does, so no view of one
# corner leaks into another. The calling script sets check_script and check_corners. Up to
# CHECK_SESSIONS sessions run side by side (one unless set), each with its own log, which is
# printed once the session has ended, in the order of the sessions.
if { ![info exists ::env(CHECK_CORNER)] } {
  set parallel [expr { [info exists ::env(CHECK_SESSIONS)] ? $::env(CHECK_SESSIONS) : 1 }]
  if { ![string is integer -strict $parallel] || $parallel < 1 } {
    puts "FAIL: CHECK_SESSIONS must be a whole number of at least 1, not $parallel"
    exit 1
  }
  set name [file rootname [file tail $check_script]]
  set log_dir [file join [expr { [info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks" }] sessions]
  file mkdir $log_dir
  set queue {}
  foreach corner $check_corners {
    foreach mode {func shift} {
      lappend queue [list $corner $mode]
    }
  }
  set sessions [llength $queue]
  set failed 0
  set running {}
  # A session's exit code comes with the close of its pipeline, which waits for it to end
  proc finish_session { entry } {
    global failed
    lassign $entry channel log
    if { [catch { close $channel }] } {
      incr failed
    }
    set stream [open $log]
    puts -nonewline [read $stream]
    close $stream
  }
  while { [llength $queue] > 0 || [llength $running] > 0 } {
    if { [llength $queue] > 0 && [llength $running] < $parallel } {
      lassign [lindex $queue 0] corner mode
      set queue [lrange $queue 1 end]
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      set log [file join $log_dir $name.[string map {ce_ {}} [expr { [info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "level" }]].$corner.$mode.log]
      set command [list timeout 3600 [info nameofexecutable] -no_splash -threads 4 -exit $check_script]
      lappend running [list [open "|$command >& $log" w] $log]
      continue
    }
    finish_session [lindex $running 0]
    set running [lrange $running 1 end]
  }
  unset ::env(CHECK_CORNER) ::env(CHECK_MODE)
  if { $failed > 0 } {
    puts "[string toupper $name] FAIL: $failed of $sessions corner and mode sessions failed"
    exit 1
  }
  puts "[string toupper $name] PASS: $sessions corner and mode sessions"
  exit 0
}

proc check_fail { message } {
  global check_faults
  puts "FAIL: $message"
  incr check_faults
}
set check_faults 0

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set level [expr { [info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "" }]
if { $level ni {ce_part ce_top} } {
  puts "FAIL: CHECK_LEVEL must be ce_part or ce_top"
  exit 1
}

# LIBRARIES
# The dates are those of the views that the flow reads. The SRAMs have one typical view.
set suffix [dict get {slow SS typical TT fast FF} $corner]
set kit_libs [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7 lib NLDM]
suppress_msg 1212

# The kit's clock gate has a falling arc whose condition turns off its default arc, so a gate that
# SE holds open passes no rising edge and its flops get no clock in shift. The SEQ views are read
# from a run-time copy without that condition.
set liberty_copies [file join [expr { [info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks" }] liberty]
file mkdir $liberty_copies
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {LVT RVT SLVT} {
    set lib [glob $kit_libs/asap7sc7p5t_${family}_${flavour}_${suffix}_nldm_${date}.lib*]
    if { $family == "SEQ" } {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set copy [file join $liberty_copies [file tail $lib]]
      set stream [open $copy.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $copy.[pid] $copy
      set lib $copy
    }
    read_liberty $lib
  }
}
read_liberty $kit_libs/fakeram_256x64.lib
read_liberty $kit_libs/fakeram7_256x32.lib

# NETLISTS
# The top is linked flat, with each partition copy read from the partition's own netlist.
# With PART_VIEWS it is linked against the partition's timing view of the corner instead,
# as sign-off times it.
set netlists [expr { $level == "ce_top" ? {PART_NETLIST TOP_NETLIST} : {PART_NETLIST} }]
set part_views [expr { $level == "ce_top" && [info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "" }]
if { $part_views != "" } {
  set part_view [string map [list "{corner}" $corner] $part_views]
  if { ![file readable $part_view] } {
    puts "FAIL: $level $corner $mode: no partition view $part_view"
    exit 1
  }
  read_liberty $part_view
  set netlists {TOP_NETLIST}
}
foreach name $netlists {
  set netlist [expr { [info exists ::env($name)] ? $::env($name) : "" }]
  if { ![file readable $netlist] } {
    puts "FAIL: $level $corner $mode: no netlist in $name"
    exit 1
  }
  read_verilog $netlist
}
link_design $level

# PARASITICS
# A SPEF path may hold {corner}, for one extraction a corner.
proc spef_of { name } {
  global corner
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    return ""
  }
  return [string map [list "{corner}" $corner] $::env($name)]
}
set part_spef [spef_of PART_SPEF]
set top_spef [spef_of TOP_SPEF]
set spef_reads {}
if { $level == "ce_top" } {
  lappend spef_reads [list $top_spef ""]
  foreach part [expr { $part_views == "" ? [get_cells u_part*] : {} }] {
    lappend spef_reads [list $part_spef [get_full_name $part]]
  }
} else {
  lappend spef_reads [list $part_spef ""]
}

# A flat layout whose names hold '/' is extracted with another divider, which the reader must know.
proc spef_divider { spef } {
  set divider /
  set stream [open $spef]
  while { [gets $stream line] >= 0 && ![string match {\*D_NET*} $line] } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $stream
  return $divider
}
foreach entry $spef_reads {
  lassign $entry spef path
  if { $spef == "" || ![file readable $spef] } {
    check_fail "$level $corner $mode: no SPEF for [expr { $path == "" ? $level : $path }], so wires are not counted"
    continue
  }
  sta::set_path_divider [spef_divider $spef]
  if { $path == "" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

# CONSTRAINTS
# The SDC sources its neighbours by paths from the project root, and counts on a built tree.
set sdc_dir [expr { [info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints" }]
set ::clock_tree_built 1
read_sdc $sdc_dir/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
