proc fail {message} {
  puts "FLAT VIEWS FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] timing_setup.tcl]
# INPUTS
# One level's database, for a flat run before its final views exist, and the folder for its views
foreach name {VIEW_ODB VIEW_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(VIEW_ODB)]} {
  fail "missing database $::env(VIEW_ODB)"
}
read_db $::env(VIEW_ODB)
read_corner_liberty ss [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib]
set out $::env(VIEW_OUT)
file mkdir $out

# Before the top's ECO stage its clock trunk's nets carry their buffers' names, and OpenSTA finds no
# parasitics for them in a netlist and SPEF read apart from the database. They are renamed here, in this
# session only.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Taps, fillers and decaps have no signal pins and no timing, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

set note [load_parasitics "" $out/parasitics.spef]
if {![file exists $out/parasitics.spef]} {
  fail "no SPEF was written for $::env(VIEW_ODB)"
}
set stream [open $out/parasitics.txt w]
puts $stream "[file tail $::env(VIEW_ODB)]: $note"
close $stream
puts "[file tail $::env(VIEW_ODB)]: $note"
