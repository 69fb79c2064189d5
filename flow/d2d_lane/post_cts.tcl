# LATE LEAVES FOR THE SLICE OUTPUTS
# The lane slices capture lane_word, lane_word_ok and lane_head_seq on leaves of the top's tree, which
# share only the trunk's root buffer with this partition's own tree. With 5 % OCV on both unshared paths,
# and these registers early in the partition's tree, hold at the slices at FF took about a thousand buffers
# in the top. The registers that drive these ports are clocked one buffer later instead, since their own
# D inputs have hold and setup to spare. The buffer hangs on each register's leaf net.
set block [ord::get_db_block]
set late_master [[ord::get_db] findMaster $::env(LANE_LATE_LEAF_CELL)]
if {$late_master eq "NULL"} {
  error "no cell $::env(LANE_LATE_LEAF_CELL) for the late leaves"
}

# The register behind an output port, through buffers and inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set groups [dict create]
set seen [dict create]
foreach pattern $::env(LANE_LATE_LEAF_PORTS) {
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register eq ""} {
      error "output [$bterm getName] is not driven by a register through buffers"
    }
    if {![dict exists $seen [$register getName]]} {
      dict set seen [$register getName] 1
      dict lappend groups [[[$register findITerm CLK] getNet] getName] $register
    }
    incr matched
  }
  if {!$matched} {
    error "no output port matches $pattern"
  }
}

set count 0
set registers 0
dict for {net_name group} $groups {
  set leaf [$block findNet $net_name]
  set buffer [odb::dbInst_create $block $late_master late_leaf_buffer_$count]
  set late_net [odb::dbNet_create $block late_leaf_$count]
  $late_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $late_net
  set x 0
  set y 0
  foreach register $group {
    [$register findITerm CLK] connect $late_net
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr count
  incr registers [llength $group]
}
puts "Late leaves: $registers output registers on $count [$late_master getName] buffers"
global_connect

# TIMING AFTER THE CLOCK TREE
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
