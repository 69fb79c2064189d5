# TIMING VIEW AND ABSTRACT
# Each session loads one corner, because with several loaded every view gets the slow clock-to-output.
# The constraints are read without a driving cell, since the level above times its own driver into
# every arc, and with the tree built, so that the clocks are propagated.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_OUT)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_OUT)/${name}_$corner.lib

# INPUT SLEW LIMIT
# The model's checks are scalars taken at a sharp edge on each input, so a slow edge from a long wire above
# would be timed as sharp. Every data input carries a limit of 100 ps, which the level above must repair to.
# At 18 Gb/s the strobe reached the west partitions with 322 ps and flat timing read 79 ps more than the view.
set view_file [open $::env(VIEW_OUT)/${name}_$corner.lib]
set view [read $view_file]
close $view_file
set limited [regsub -all {(\n      direction : input;\n)(?!      clock : true;)} $view "\\1      max_transition : 100;\n" view]
if {$limited == 0} {
  error "no data input found in the timing view of $name"
}
set view_file [open $::env(VIEW_OUT)/${name}_$corner.lib w]
puts -nonewline $view_file $view
close $view_file
puts "Input slew limit on $limited pins of $name"

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$name.lef
}
