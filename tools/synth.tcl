lassign $argv top out
set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM

# LIBRARIES
# LVT is read first, so it sets the units and wins any tie. The SRAMs come last.
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef $kit/lef/fakeram7_256x32.lef
flow_source $kit/setRC.tcl

# CELLS
# Flops, latches and clock gates stay LVT. DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_dont_use {asap7sc7p5t_SEQ_RVT*/* asap7sc7p5t_SEQ_SLVT*/*}

# DESIGN
read_rtl -top $top {*}[lsort [glob rtl/*.sv]]
if {$top eq "ce_top"} {
    read_rtl -blackbox ce_part
    set_reset_inputs {core_rst_n rt_rst_n}
} else {
    set_reset_inputs core_rst_n
}

# The sign-off RTL check pairs registers by name, so none may be merged, inverted or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules only to be counted. Logic is optimised across them.
set_keep_hierarchy -all -across
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir build/kit constraints/$top.func.sdc

# BUILD
synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/limits.txt

# CELLS BY UNIT AND THRESHOLD
set units {}
set vts {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "(own)"}]
    if {![regexp {_(L|R|SL)$} [get_property $cell ref_name] -> vt]} { set vt macro }
    dict incr vts $vt
}
set report [open $out/units.txt w]
dict for {unit count} $units { puts $report [format "%-24s %7d" $unit $count] }
dict for {vt count} $vts { puts $report [format "%-24s %7d" "vt $vt" $count] }
close $report
