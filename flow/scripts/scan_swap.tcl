set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 701 "scan_en has no net in [$block getName]"
}

# SWAP PLAIN FLOPS
# Chains are stitched by location after global placement. Until then SI shares the D
# net, so the swap adds no net and no tie cell.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }

  # Synchronizer first stages stay plain, so no chain ends on one
  if { [string match $::env(SCAN_SKIP_PATTERN) [$inst getName]] } {
    incr skipped
    continue
  }

  # swapMaster needs equal pin counts, so the scan flop is a new instance of the same name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}] $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

utl::info FLW 703 "scan swap: $swapped flops to SDF, $skipped synchronizer stages kept plain"
