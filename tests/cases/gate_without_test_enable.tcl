# The first clock gate's test enable is tied low, as a wrapper that left
# its test pin open would leave it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set low [odb::dbNet_create $block gate_test_enable_low]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] gate_test_enable_tie]
    [$tie findITerm L] connect $low
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $low
    break
  }
}
