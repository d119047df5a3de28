# Access unit floorplan with every third standard cell taken out, so that its
# utilization falls well under the specification's 54%
read_db build/gmu_access/floorplan.odb
set block [ord::get_db_block]
set doomed {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[incr index] % 3 == 0} { lappend doomed $inst }
}
foreach inst $doomed { odb::dbInst_destroy $inst }
puts "case: [llength $doomed] of $index standard cells taken out"
file mkdir build/tests/flow_check_utilization
write_db build/tests/flow_check_utilization/floorplan.odb
