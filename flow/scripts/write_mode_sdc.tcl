source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The port budgets count from the register nearest the mean clock arrival, which the SDC
# ranks by the timing graph as it stands, so the routed wires go in first, as in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The hand-off SDC is written out flat from the routed design, so it reads without the
# project's grade and port-budget scripts
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
