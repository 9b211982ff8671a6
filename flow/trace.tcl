# Netlist tracing

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp* $master] || [string match *__dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers to the flops it feeds
proc flops_fed_by {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__sdf* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $flops
}

# Follow a net back through buffers to the flop that drives it
proc flop_driving {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdf* $master]} {
      return $inst
    }
    if {![regexp {__(buf|clkbuf|dlygate)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the flops whose clock an SRAM port must match
# These are the flops that capture the port's read data, or, for a port that
# is only written, the flops that launch its address.
proc sram_port_flops {sram port} {
  set capture {}
  set launch {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match "dout$port\\\[*" $pin]} {
      lappend capture {*}[flops_fed_by $net]
    } elseif {[string match "addr$port\\\[*" $pin]} {
      set flop [flop_driving $net]
      if {$flop ne ""} {
        lappend launch $flop
      }
    }
  }
  if {[llength $capture]} {
    return [list capture [lsort -unique $capture]]
  }
  return [list launch [lsort -unique $launch]]
}
