# A script that sources this file defines its own fail procedure first.

# LIBERTY
# The kit's libraries for one corner (ss or ff), in the three flavours that the flow maps to.
proc corner_liberty {corner} {
  set corner [string toupper $corner]
  if {$corner ni {SS FF}} {
    fail "unknown corner $corner, use ss or ff"
  }
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {L R SL} {
    foreach pattern [list AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz \
                       OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib] {
      set file $directory/asap7sc7p5t_[format $pattern $flavour $corner]
      if {![file exists $file]} {
        fail "missing Liberty file $file"
      }
      lappend files $file
    }
  }
  return $files
}

# The kit's Liberty files warn of timing groups on output ports by the hundred.
proc read_corner_liberty {corner {extra {}}} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file [concat [corner_liberty $corner] $extra] {
    if {![file exists $file]} {
      fail "missing Liberty file $file"
    }
    read_liberty $file
  }
}

# PARASITICS
# Extracted parasitics where a SPEF is given, else the best that the database allows, written to written_spef
# when one is named. Returns a note of what was used, for the report.
proc load_parasitics {spef {written_spef ""}} {
  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "missing SPEF $spef"
    }
    read_spef $spef
    return "extracted parasitics from $spef"
  }

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set routed 0
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
    if {[llength [$net getGuides]]} {
      set guided 1
    }
  }
  set output [expr {$written_spef eq "" ? {} : [list -spef_file $written_spef]}]
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    if {$written_spef ne ""} {
      write_spef $written_spef
    }
    return "parasitics extracted here from the routed database, no SPEF given"
  }
  if {$guided} {
    estimate_parasitics -global_routing {*}$output
    return "ESTIMATED parasitics from global routing, not a routed result"
  }
  estimate_parasitics -placement {*}$output
  return "ESTIMATED parasitics from placement, not a routed result"
}

# DERATES
# The specification's 5 % OCV on cells and nets, as the mode constraints give it.
proc set_ocv_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# ARRIVALS
# Arrival in ps of the named clock's rising source edge at a register's clock pin, at the early (min) or late
# (max) side. Arrivals of other clocks and unclocked paths through the test clock muxes are passed by.
proc clock_arrival {pin clock side} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# SPEED GRADE
# A grade's speed file (constraints/speed_16g.sdc or speed_18g.sdc) sets the periods and the crossing bound that
# the mode constraints read, and is read before them. Returns the grade's name, taken from the file's.
proc read_speed_grade {file} {
  if {![regexp {^speed_(\w+)\.sdc$} [file tail $file] -> grade]} {
    fail "$file is no speed file, whose name is speed_GRADE.sdc"
  }
  if {![file exists $file]} {
    fail "missing speed file $file"
  }
  set names {core_period lane_period crossing_bound}
  foreach name $names {
    unset -nocomplain ::$name
  }
  source $file
  foreach name $names {
    if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
      fail "$file sets no ::$name"
    }
  }
  return $grade
}
