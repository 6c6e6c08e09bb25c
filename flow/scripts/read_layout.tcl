# A database is read as it is, a DEF over the kit's technology, its cells in all three Vt
# flavours, both SRAMs and any LEF given in LAYOUT_LEFS
if { [info exists ::env(LAYOUT_DB)] } {
  read_db $::env(LAYOUT_DB)
  return
}

set kit_lef_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7/lef
read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_lef_dir/fakeram_256x64.lef
read_lef $kit_lef_dir/fakeram7_256x32.lef
if { [info exists ::env(LAYOUT_LEFS)] } {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)
