# SCAN FLOPS
# scan_replace crashes on this kit, so each DFFHQN register that joins a chain is rebuilt as its SDFH twin
# under the same name and nets, with SE on scan_en. SI is left open until the chains are stitched after the clock tree.
source [file join [file dirname [info script]] scan_rules.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set clocks [lsort -unique $::env(SCAN_CHAINS)]
set excluded [scan::excluded $block $clocks]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {[dict exists $excluded $name]} continue
  if {[scan::domain $inst $clocks] eq ""} {
    error "register $name is on none or several of the chain clocks $clocks"
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_excluded.rpt w]
dict for {name reason} $excluded {
  puts $report "$name\t$reason"
}
close $report
puts "Scan swap: $swapped registers to SDFH, [dict size $excluded] kept out of the chains"
