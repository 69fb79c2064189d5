read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set removed [$block findInst spare_g03_0_nand2x1]
set first [$block findInst spare_g05_4_invx1]
set second [$block findInst spare_g05_5_invx1]
if {$removed eq "NULL" || $first eq "NULL" || $second eq "NULL"} {
  error "spare cells of groups 3 and 5 not found"
}

# FAULTS
# One NAND of group 3 taken away, and the two inverters of group 5 chained, so that the first one's output
# is loaded
foreach inst [list $removed $first $second] {
  $inst setDoNotTouch 0
}
foreach net {spare_g03_low spare_g05_low} {
  [$block findNet $net] setDoNotTouch 0
}
odb::dbInst_destroy $removed
set net [odb::dbNet_create $block spare_used_net]
[$first findITerm Y] connect $net
[$second findITerm A] disconnect
[$second findITerm A] connect $net
write_db $::env(BAD_ODB)
