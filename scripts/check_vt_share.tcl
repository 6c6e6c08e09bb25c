#!/usr/bin/env tclsh

if { $argc < 1 } {
  puts stderr "usage: check_vt_share.tcl LAYOUT.def|NETLIST.v ..."
  exit 2
}

# The requirements allow SLVT on at most a quarter of the cells at each level
set limit_pct 25.0

# Tap, fill and decap cells carry no logic, and macros and partitions are not standard cells
set physical {TAPCELL* FILLER* DECAP*}

set failed 0
foreach path $argv {
  if { ![file readable $path] } {
    puts "VT SHARE FAIL: $path cannot be read"
    set failed 1
    continue
  }

  # CELL MASTERS
  # A DEF lists one component a line inside COMPONENTS, a netlist one instance a line.
  set is_def [string match *.def $path]
  set inside [expr { !$is_def }]
  set counts [dict create L 0 R 0 SL 0]
  set skipped 0
  set others 0
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { $is_def } {
      if { [regexp {^COMPONENTS } $line] } {
        set inside 1
        continue
      }
      if { [regexp {^END COMPONENTS} $line] } {
        break
      }
      if { !$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] } {
        continue
      }
    } elseif { ![regexp {^\s*([A-Za-z]\w*)\s+[\\A-Za-z_]} $line -> master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] } {
      set cell_physical 0
      foreach pattern $physical {
        if { [string match $pattern $master] } {
          set cell_physical 1
        }
      }
      if { $cell_physical } {
        incr skipped
      } else {
        dict incr counts $flavour
      }
    } elseif { $is_def || [regexp {^(fakeram|ce_part$)} $master] } {
      incr others
    }
  }
  close $stream

  # SHARE
  set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
  if { $cells == 0 } {
    puts "VT SHARE FAIL: no standard cells found in $path"
    set failed 1
    continue
  }
  set share [expr { 100.0 * [dict get $counts SL] / $cells }]
  puts [format "%s: %d cells (LVT %d, RVT %d, SLVT %d), %d physical and %d macro instances left out" \
    $path $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $skipped $others]
  if { $share > $limit_pct } {
    puts [format "VT SHARE FAIL: SLVT is %.2f%% of the cells, over %.0f%%" $share $limit_pct]
    set failed 1
  } else {
    puts [format "VT SHARE PASS: SLVT is %.2f%% of the cells, at most %.0f%%" $share $limit_pct]
  }
}
exit $failed
