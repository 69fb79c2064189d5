# ORFS sources hooks inside a procedure, so these procedures keep their tables in a namespace.

namespace eval scan {
  variable domain_of
  variable clock_ports_of
  array set domain_of {}
  array set clock_ports_of {}
}

# CELL KINDS
proc scan::has_pin {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

proc scan::is_register {inst} {
  return [expr {[has_pin $inst CLK] && ([has_pin $inst QN] || [has_pin $inst Q])}]
}

proc scan::is_clock_gate {inst} {
  return [has_pin $inst GCLK]
}

# Spare cells are named by their group, such as spare_g03_12_dffhqnx1
proc scan::is_spare {inst} {
  return [string match spare_g* [$inst getName]]
}

# Registers with an asynchronous clear or preset are the cleared stages of the reset synchronizers.
proc scan::is_cleared {inst} {
  return [expr {[is_register $inst] && ([has_pin $inst RESETN] || [has_pin $inst SETN])}]
}

proc scan::inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
# Input ports that reach a net backwards through clock gates (their CLK input only) and logic.
proc scan::clock_ports {net} {
  variable clock_ports_of
  set key [$net getId]
  if {[info exists clock_ports_of($key)]} {
    return $clock_ports_of($key)
  }
  set clock_ports_of($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set sources [list [$inst findITerm CLK]]
    } elseif {[is_register $inst]} {
      set sources {}
    } else {
      set sources [inputs $inst]
    }
    foreach source $sources {
      lappend ports {*}[clock_ports [$source getNet]]
    }
  }
  set clock_ports_of($key) [lsort -unique $ports]
  return $clock_ports_of($key)
}

# The one clock of the list that reaches the register's clock pin, or "" if none or several do.
proc scan::domain {inst clocks} {
  variable domain_of
  set key [$inst getId]
  if {![info exists domain_of($key)]} {
    set net [[$inst findITerm CLK] getNet]
    set reached {}
    if {$net ne "NULL"} {
      foreach port [clock_ports $net] {
        if {$port in $clocks} {
          lappend reached $port
        }
      }
    }
    set domain_of($key) [expr {[llength $reached] == 1 ? $reached : ""}]
  }
  return $domain_of($key)
}

# DATA SOURCES
# Registers that reach the D input through logic.
proc scan::source_registers {inst} {
  set found {}
  set seen {}
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set iterm [driver $net]
    if {$iterm eq ""} continue
    set source [$iterm getInst]
    if {[is_register $source]} {
      lappend found $source
    } elseif {![is_clock_gate $source]} {
      foreach input [inputs $source] {
        lappend pending [$input getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# The register that drives the D input through buffers and inverters only, or "".
proc scan::direct_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set source [$iterm getInst]
    if {[is_register $source]} {
      return $source
    }
    set inputs [inputs $source]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# CHAIN MEMBERS
# Registers kept out of every chain, with the reason: the stages of the reset synchronizers (two cleared
# stages, then two plain ones) and each synchronizer's first stage, the only register with one source
# register on another clock. A FIFO word read across the crossing has as many sources as entries.
proc scan::excluded {block clocks} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }

  set reason [dict create]
  foreach inst $registers {
    if {[is_spare $inst]} {
      dict set reason [$inst getName] "spare register"
    } elseif {[is_cleared $inst]} {
      dict set reason [$inst getName] "reset synchronizer"
    }
  }
  for {set stage 0} {$stage < 2} {incr stage} {
    set found {}
    foreach inst $registers {
      if {[dict exists $reason [$inst getName]]} continue
      set source [direct_source $inst]
      if {$source ne "" && [dict exists $reason [$source getName]] && [dict get $reason [$source getName]] eq "reset synchronizer"} {
        lappend found [$inst getName]
      }
    }
    foreach name $found {
      dict set reason $name "reset synchronizer"
    }
  }

  foreach inst $registers {
    if {[dict exists $reason [$inst getName]]} continue
    set own [domain $inst $clocks]
    set foreign 0
    foreach source [source_registers $inst] {
      if {[domain $source $clocks] ne $own} {
        incr foreign
      }
    }
    if {$foreign == 1} {
      dict set reason [$inst getName] "synchronizer first stage"
    }
  }
  return $reason
}
