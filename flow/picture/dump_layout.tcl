read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

# OUTLINES
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES BY GROUP
# Cells keep the instance path of their module in their names, so the first unit instance in it names the unit.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[string match spare_g* $name]} {
    set group spare
  } elseif {[string match TAPCELL* $master]} {
    set group tap
  } elseif {[string match ICG* $master] || [string match clkbuf* $name]} {
    set group clock
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[regexp {(?:^|[./])(u_[a-z_]*[a-z])[0-9]*[./]} $name -> unit]} {
    set group [expr {[string match *sync $unit] ? "sync" : $unit}]
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "inst $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
