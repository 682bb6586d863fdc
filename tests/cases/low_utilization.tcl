read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# every buffer and delay cell out
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "case: $removed buffers and delay cells removed"
write_db $::env(CASE_OUTPUT)
