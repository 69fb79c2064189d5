# HAND-OFF SDC, ONE CORNER
proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

foreach name {HSDC_SDC HSDC_ODB HSDC_SPEF HSDC_LIBS HSDC_OUT HSDC_VAR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach lib $::env(HSDC_LIBS) {
  read_liberty $lib
}
read_db $::env(HSDC_ODB)
read_spef $::env(HSDC_SPEF)
# The tree is built, as in sign-off: the helper propagates the clocks and measures their arrivals.
set ::clock_tree_built 1

namespace eval ::hsdc {
  variable lines {}
  variable current ""
  variable candidates {}
  variable statement_candidates {}
  variable choices {}
  variable reference_var $::env(HSDC_VAR)
  # The commands that set constraints; any of them that a file calls is written out as called.
  variable wrapped {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_case_analysis unset_case_analysis set_timing_derate set_driving_cell set_drive
    set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing unset_path_exceptions set_max_transition
    set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_sense set_clock_sense group_path
    set_data_check set_clock_gating_check set_ideal_network set_min_pulse_width
  }
}

# SOURCE TEXT
# A file as a list of items: {comment TEXT}, {blank} and {statement TEXT}, a statement being a complete Tcl command.
proc ::hsdc::items {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set items {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} {
      lappend items [list blank]
    } elseif {[regexp {^\s*#} $line]} {
      lappend items [list comment $line]
    } else {
      set text $line
      while {![info complete $text] && $i + 1 < [llength $lines]} {
        incr i
        append text "\n" [lindex $lines $i]
      }
      lappend items [list statement $text]
    }
  }
  return $items
}

# Every object query that a text writes, e.g. [get_ports {phy_valid phy_word[*]}], and every braced word with a
# wildcard, which may be a pattern handed to a procedure of the file.
proc ::hsdc::queries {text} {
  set found {}
  set start 0
  while {[regexp -start $start -indices {\[(get_ports|get_pins|get_cells|get_clocks|get_lib_cells|get_nets|all_inputs|all_outputs|all_clocks)\M} $text match]} {
    set from [lindex $match 0]
    set depth 0
    for {set i $from} {$i < [string length $text]} {incr i} {
      set char [string index $text $i]
      if {$char eq "\\"} {
        incr i
        continue
      }
      if {$char eq "\["} {
        incr depth
      } elseif {$char eq "\]"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    lappend found [string range $text $from $i]
    set start [expr {$from + 1}]
  }
  set patterns {}
  foreach {all word} [regexp -all -inline {\{([^\s{}$]+)\}} $text] {
    if {[string first * $word] >= 0 || [string first / $word] >= 0} {
      lappend patterns $word
    }
  }
  # Each pattern alone, and all of a statement's patterns together
  set lists [lmap word $patterns {set word}]
  if {[llength $patterns] > 1} {
    lappend lists [join $patterns " "]
  }
  foreach words $lists {
    foreach command {get_pins get_cells get_ports} {
      lappend found "\[$command {$words}\]"
    }
  }
  return $found
}

# OBJECTS
proc ::hsdc::object_type {word} {
  if {![llength $word]} {
    return ""
  }
  set type ""
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> this]} {
      return ""
    }
    if {$type ne "" && $this ne $type} {
      return ""
    }
    set type $this
  }
  return $type
}

proc ::hsdc::names {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {_p_LibertyCell$} $object]} {
      lappend names "[[$object liberty_library] name]/[$object name]"
    } else {
      lappend names [get_full_name $object]
    }
  }
  return [lsort -unique $names]
}

# A query written as text, evaluated now; empty when it fails.
proc ::hsdc::evaluate {text} {
  if {[catch {uplevel #0 [list subst $text]} result]} {
    return ""
  }
  if {[object_type $result] eq ""} {
    return ""
  }
  return $result
}

# The text of a query with the file's variables filled in, and [list a b] written as {a b} where nothing is substituted
proc ::hsdc::concrete {text} {
  if {[catch {uplevel #0 [list subst -nocommands -nobackslashes $text]} result]} {
    return ""
  }
  if {[regexp {^\[(get_\w+) \[list ([^\[\]${}"\\]*(?:\[(?:\*|\d+)\][^\[\]${}"\\]*)*)\]\]$} $result -> command words]} {
    set result "\[$command {$words}\]"
  } elseif {[regexp {^\[(get_\w+) ([^\s\[\]{}$"\\]+(?:\[(?:\*|\d+)\][^\s\[\]{}$"\\]*)+)\]$} $result -> command word]} {
    set result "\[$command {$word}\]"
  }
  return $result
}

# Ports by name, a whole bus as NAME[*]
proc ::hsdc::port_names {ports} {
  set names [names $ports]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $name
    }
  }
  set whole {}
  dict for {bus bits} $buses {
    if {[llength [get_ports -quiet "$bus\[*\]"]] == [llength $bits]} {
      lappend whole $bus
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $bus in $whole} {
      if {"$bus\[*\]" ni $written} {
        lappend written "$bus\[*\]"
      }
      continue
    }
    lappend written $name
  }
  return $written
}

# What a query finds, as {type count objects}. The design does not change while the constraints are read, so each
# query of ports, pins and cells is evaluated once; clocks are looked up afresh, since the file creates them.
proc ::hsdc::lookup {text} {
  variable cache
  if {[regexp {^\[(get_clocks|all_clocks)} $text]} {
    set found [evaluate $text]
    return [list [object_type $found] [llength $found] $found]
  }
  if {![info exists cache] || ![dict exists $cache $text]} {
    set found [evaluate $text]
    dict set cache $text [list [object_type $found] [llength $found] $found]
  }
  return [dict get $cache $text]
}

proc ::hsdc::render_objects {objects} {
  set type [object_type $objects]
  set wanted [names $objects]
  variable statement_candidates
  variable candidates
  foreach candidate [concat $statement_candidates $candidates] {
    set text [concrete $candidate]
    if {$text eq ""} continue
    lassign [lookup $text] found_type count found
    if {$found_type eq $type && $count == [llength $objects] && [names $found] eq $wanted} {
      return $text
    }
  }
  switch -- $type {
    Port { set text "\[get_ports {[port_names $objects]}\]" }
    Pin { set text "\[get_pins {$wanted}\]" }
    Instance { set text "\[get_cells {$wanted}\]" }
    Clock { set text "\[get_clocks {$wanted}\]" }
    LibertyCell { set text "\[get_lib_cells {$wanted}\]" }
    Net { set text "\[get_nets {$wanted}\]" }
    default { fail "cannot write objects of type $type" }
  }
  set found [evaluate $text]
  if {[names $found] ne $wanted} {
    fail "$text does not find the objects it names"
  }
  return $text
}

proc ::hsdc::render_word {word previous} {
  variable choices
  variable reference_var
  if {$previous eq "-reference_pin"} {
    set name [get_full_name $word]
    dict for {clock pin} $choices {
      if {$pin eq $name} {
        return "\[get_pins \$${reference_var}($clock)\]"
      }
    }
    fail "reference pin $name is not one that at_mean_arrival chose"
  }
  if {[object_type $word] ne ""} {
    return [render_objects $word]
  }
  if {[regexp {^[-+\w.:/]+$} $word]} {
    return $word
  }
  return [list $word]
}

# Each constraint command, as called, is written out and then run.
proc ::hsdc::log {command words} {
  variable lines
  set text $command
  set previous ""
  foreach word $words {
    append text " " [render_word $word $previous]
    set previous $word
  }
  lappend lines $text
}

foreach command $::hsdc::wrapped {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::hsdc::original_$command
  proc ::$command {args} [format {
    ::hsdc::log %1$s $args
    tailcall ::hsdc::original_%1$s {*}$args
  } $command]
}

# The sign-off helper, once its file is read: each clock's choice is recorded, and the clocks that it propagates are
# propagated in the output at that point.
proc ::hsdc::wrap_helper {} {
  if {[info commands ::hsdc::original_at_mean_arrival] ne ""} return
  rename ::at_mean_arrival ::hsdc::original_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set before {}
    foreach object [sta::all_clocks] {
      if {![$object is_virtual] && ![$object is_propagated]} {
        lappend before [get_name $object]
      }
    }
    set result [::hsdc::original_at_mean_arrival $clock]
    set turned {}
    foreach name $before {
      if {[[sta::find_clock $name] is_propagated]} {
        lappend turned $name
      }
    }
    if {[llength $turned]} {
      set all [lsort [lmap object [all_clocks] {get_name $object}]]
      set objects [expr {[lsort $turned] eq $all ? {[all_clocks]} : "\[get_clocks {[lsort $turned]}\]"}]
      lappend ::hsdc::lines "# The clock trees are built, so the clocks are propagated (the sign-off helper propagates them as it measures their arrivals)."
      lappend ::hsdc::lines "set_propagated_clock $objects"
    }
    set name [lindex $result [expr {[lsearch $result -clock] + 1}]]
    set at [lsearch $result -reference_pin]
    set pin [expr {$at < 0 ? "" : [get_full_name [lindex $result [expr {$at + 1}]]]}]
    if {[dict exists $::hsdc::choices $name] && [dict get $::hsdc::choices $name] ne $pin} {
      ::fail "at_mean_arrival chose two pins for $name"
    }
    dict set ::hsdc::choices $name $pin
    return $result
  }
}

# OUTPUT
# Comments and blank lines as in the file, each statement as the constraints that it set. A project file that a
# statement sources is written in its place.
proc ::hsdc::process {file out} {
  variable lines
  variable candidates
  variable statement_candidates
  set items [items $file]
  set saved $candidates
  set candidates {}
  foreach item $items {
    if {[lindex $item 0] eq "statement"} {
      lappend candidates {*}[queries [lindex $item 1]]
    }
  }
  set blank 0
  foreach item $items {
    lassign $item kind text
    switch -- $kind {
      blank {
        if {!$blank} {
          puts $out ""
        }
        set blank 1
        continue
      }
      comment {
        puts $out [string trimleft $text]
        set blank 0
        continue
      }
    }
    if {[regexp {^source\s+(\S+)\s*$} $text -> sourced]} {
      if {[string match /opt/signoff/* $sourced]} {
        uplevel #0 [list source $sourced]
        wrap_helper
        puts $out "# (The sign-off helper at_mean_arrival chose each port budget's reference pin: see PORT BUDGET REFERENCES at the head of this file.)"
      } elseif {[file exists $sourced]} {
        puts $out "# From $sourced:"
        process $sourced $out
        puts $out "# End of $sourced"
      } else {
        fail "cannot follow $text"
      }
      set blank 0
      continue
    }
    set lines {}
    set statement_candidates [queries $text]
    if {[catch {uplevel #0 $text} message]} {
      fail "$file: $message in\n$text\n$::errorInfo"
    }
    if {[llength $lines]} {
      foreach line [split $text "\n"] {
        if {[regexp {^\s+#} $line]} {
          puts $out [string trimleft $line]
        }
      }
      puts $out [join $lines "\n"]
      set blank 0
    }
  }
  set candidates $saved
}

# HSDC_SDC lists the project's files in the order that sign-off reads them, the grade's speed file first.
set body [open $::env(HSDC_OUT).body w]
foreach file $::env(HSDC_SDC) {
  if {![file exists $file]} {
    fail "missing constraints $file"
  }
  puts $body "# From $file:"
  ::hsdc::process $file $body
  puts $body "# End of $file"
  puts $body ""
}
close $body

set refs [open $::env(HSDC_OUT).refs w]
dict for {clock pin} $::hsdc::choices {
  set mean [expr {$pin eq "" ? "" : [format %.1f [mean_clock_arrival $clock]]}]
  puts $refs "$clock\t$pin\t$mean"
}
close $refs
set wns_setup [sta::worst_slack_cmd max]
set wns_hold [sta::worst_slack_cmd min]
puts [format "HANDOFF SDC: %s read at %s, %d clocks measured; setup WNS %.2f ps, hold WNS %.2f ps" $::env(HSDC_SDC) \
  $::env(HSDC_CORNER) [dict size $::hsdc::choices] [expr {$wns_setup * 1e12}] [expr {$wns_hold * 1e12}]]
