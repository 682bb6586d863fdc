foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# constraints as resolved
# The view is written by the timer, so that it holds plain SDC without the procedures that the source reads.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)
