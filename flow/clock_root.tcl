# Clock tracing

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
