# SETUP BY PATH CLASS
# Worst functional setup slack of each class of paths at SS, read from a placed or clock tree stage
# database. A path belongs to the first class whose endpoint or startpoint pattern it matches.
proc fail {message} {
  puts "PATH CLASSES FAIL: $message"
  exit 1
}

set level $::env(CLASS_LEVEL)
set speed $::env(CLASS_SPEED)
set odb $::env(CLASS_ODB)
set report $::env(CLASS_REPORT)

# CLASSES
# name, endpoint patterns, startpoint patterns
if {$level eq "d2d_lane"} {
  set classes {
    {"scan ports" {scan_out*} {scan_in*}}
    {"stat_clear" {} {stat_clear}}
    {"release inputs" {} {rel_*}}
    {"status counters" {u_status.*} {}}
    {"lane CRC" {u_rx.crc* u_rx.stage_word_crc*} {}}
    {"descrambler" {u_rx.key_* u_rx.stage_data*} {}}
    {"alignment" {u_rx.*} {}}
    {"FIFO" {u_fifo.*} {}}
    {"deskew" {u_deskew.*} {}}
    {"report outputs" {lane_*} {}}
    {"synchronizers" {u_*_sync.*} {}}
  }
} else {
  set classes {
    {"scan ports" {scan_out*} {scan_in*}}
    {"mesh stop outputs" {mesh_*} {}}
    {"mesh stop inputs" {} {mesh_credit*}}
    {"transmit bridge outputs" {txb_*} {}}
    {"SRAM write" {*u_macro/w*} {}}
    {"SRAM read address" {*u_macro/r*} {}}
    {"SRAM read data" {} {*u_macro/*}}
    {"release decision" {u_release.* u_lane*/rel_*} {}}
    {"partition reports" {} {u_lane*}}
    {"line CRC" {u_line_check.* *u_slice.*} {}}
    {"protocol" {u_protocol.*} {}}
    {"configuration" {u_config.*} {}}
    {"port registers" {u_mesh_port.*} {}}
  }
}

# DESIGN
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
if {[string match *4_cts* $odb] || [string match *5_* $odb] || [string match *6_* $odb]} {
  set ::clock_tree_built 1
}
read_sdc constraints/speed_$speed.sdc
read_sdc constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no timed path in $odb"
}
set worst [dict create]
set count [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set class "other"
  foreach entry $classes {
    lassign $entry name end_patterns start_patterns
    set match 0
    foreach pattern $end_patterns {
      if {[string match $pattern $end]} { set match 1 }
    }
    foreach pattern $start_patterns {
      if {[string match $pattern $start]} { set match 1 }
    }
    if {$match} {
      set class $name
      break
    }
  }
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# REPORT
set out [open $report w]
puts $out "# $level at $speed, functional setup at SS from [file tail $odb]"
puts $out "class,endpoints,worst_slack_ps,startpoint,endpoint"
foreach entry [concat $classes {{other {} {}}}] {
  set name [lindex $entry 0]
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack start end
    puts $out [format "%s,%d,%.1f,%s,%s" $name [dict get $count $name] $slack $start $end]
  } else {
    puts $out "$name,0,,,"
  }
}
close $out
puts "PATH CLASSES: [llength $paths] endpoints in $report"
