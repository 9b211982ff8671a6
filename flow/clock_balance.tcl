# Balance core_clk on the extracted route
#
# The tree stage balances the clock on placement estimates. On the converged
# route of the base, read with its extracted SPEF, the same tree arrived at
# its sinks between 3.281 and 3.925 ns at the slow corner: 0.644 ns of skew
# against the 0.4 ns budget, where the tree stage had estimated 0.307 ns.
# Most of the spread lies between whole branches (sinks of the arrays' gate
# near 3.3 ns, of lane 1's gate near 3.7 ns), so the early branches get
# delay at their head until every sink falls in a window below the latest
# arrival.
#
# clock_balance walks the clock's tree from its port, takes the latest slow
# arrival U over its sinks (register and SRAM clock pins) from the extracted
# parasitics, and asks every sink to arrive at U - window or later while none
# passes U - top_margin. From the top down, a node (clock buffer or clock
# gate) whose sinks are all early and spread less than the window gets clock
# buffers in front of its clock input, one at a time; each is sized for the
# smallest delay that still reaches the window, and one that overshoots the
# room left under U - top_margin at every size is taken out again. A node
# whose sinks spread wider passes the question on to its children, and a
# register on its output net gets the buffers itself. SRAM clock pins are
# left as they are.
#
# Each shift is measured at a sink under the node, as the change of its
# arrival. The net in front of the node is estimated from placement before
# the first measurement and after every change, so that its estimate, not the
# difference between extraction and estimate, enters both ends: in a trial
# that kept the extraction before and the estimate after, the spokes' arrivals
# drifted 0.23 ns early over 27 changes to the trunk net. New nets, a
# buffer's length long, are estimated too. The caller legalizes the buffers
# and routes their nets.

namespace eval balance {
  variable corner slow
  variable sizes {}
  variable index 0
  variable prefix clkbuf_balance
  variable parent
  array set parent {}
}

# Late arrival of a rising clock edge at an instance pin, in ns
proc balance::arrival {iterm} {
  variable corner
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in the timing graph"
  }
  # The path iterator reads stored arrivals; bring them up to date first
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no $corner clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {$latest * 1e9}]
}

proc balance::estimate {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "no net [$net getName] in the timing graph"
  }
  est::estimate_parasitic_net $sta_net
}

# Put a buffer between a clock input and its net
proc balance::insert {iterm master} {
  variable index
  variable prefix
  set block [ord::get_db_block]
  set name ${prefix}_$index
  incr index
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate $net
  estimate $out
  return $buffer
}

# Take the buffer in front of a clock input out again
proc balance::remove {iterm buffer} {
  set net [[$buffer findITerm A] getNet]
  set out [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  $iterm connect $net
  estimate $net
}

# Delay one clock input by at least need and at most room, in ns
# The shift is measured at ref, a sink under the input. Returns the number of
# buffers kept and the shift.
proc balance::delay_input {iterm ref need room} {
  variable sizes
  estimate [$iterm getNet]
  set start [arrival $ref]
  set chain {}
  set shift 0.0
  while {$shift < $need && [llength $chain] < 6} {
    # Add the slowest buffer, then size it up while the shift still reaches
    # need, or overshoots room
    set buffer [insert $iterm [lindex $sizes 0]]
    set size 0
    set shift [expr {[arrival $ref] - $start}]
    while {$size < [llength $sizes] - 1} {
      set before_shift $shift
      resize $buffer [lindex $sizes [expr {$size + 1}]]
      set shift [expr {[arrival $ref] - $start}]
      if {$before_shift <= $room && $shift < $need} {
        resize $buffer [lindex $sizes $size]
        set shift $before_shift
        break
      }
      incr size
    }
    if {$shift > $room} {
      remove $iterm $buffer
      set shift [expr {[arrival $ref] - $start}]
      break
    }
    lappend chain $buffer
  }
  return [list [llength $chain] $shift]
}

proc balance::resize {buffer master} {
  $buffer swapMaster $master
  estimate [[$buffer findITerm A] getNet]
  estimate [[$buffer findITerm X] getNet]
}

# Walk the tree under a net
# Fills kids (node iterm to child node iterms) and sinks (node to sink
# iterms); a node is the clock input of a buffer or clock gate, and the root
# is the port.
proc balance::walk {port_name kids_name sinks_name} {
  upvar $kids_name kids $sinks_name sinks
  variable parent
  array unset parent
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port_name has no net"
  }
  set queue [list [list [$bterm getNet] root]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net up
    set kids($up) {}
    set sinks($up) {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mname [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^clk[01]$} $pin]} {
        lappend sinks($up) $iterm
        set parent($iterm) $up
      } elseif {[string match *__sdf* $mname] && $pin eq "CLK"} {
        lappend sinks($up) $iterm
        set parent($iterm) $up
      } elseif {[string match *__sdlclkp* $mname] && $pin eq "CLK"} {
        lappend kids($up) $iterm
        set parent($iterm) $up
        lappend queue [list [[$inst findITerm GCLK] getNet] $iterm]
      } elseif {[regexp {__(clkbuf|buf)_} $mname] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend kids($up) $iterm
        set parent($iterm) $up
        lappend queue [list [[$inst getFirstOutput] getNet] $iterm]
      }
    }
  }
}

# Arrival at every sink, and the earliest and latest under every node
proc balance::measure {kids_name sinks_name arrival_name lo_name hi_name first_name node} {
  upvar $kids_name kids $sinks_name sinks $arrival_name arrival $lo_name lo $hi_name hi \
    $first_name first
  set low ""
  set high ""
  set low_sink ""
  foreach sink $sinks($node) {
    set time [arrival $sink]
    set arrival($sink) $time
    if {$low eq "" || $time < $low} {
      set low $time
      set low_sink $sink
    }
    if {$high eq "" || $time > $high} {
      set high $time
    }
  }
  foreach child $kids($node) {
    measure kids sinks arrival lo hi first $child
    if {![info exists lo($child)]} continue
    if {$low eq "" || $lo($child) < $low} {
      set low $lo($child)
      set low_sink $first($child)
    }
    if {$high eq "" || $hi($child) > $high} {
      set high $hi($child)
    }
  }
  if {$low ne ""} {
    set lo($node) $low
    set hi($node) $high
    set first($node) $low_sink
  }
}

# Shift given to a sink by the delayed input at or above it
# Only one input on a sink's way up is delayed, since a delayed node's
# subtree is not visited again.
proc balance::shift_above {sink shifted_name} {
  upvar $shifted_name shifted
  variable parent
  set node $sink
  while {$node ne "root"} {
    if {[info exists shifted($node)]} {
      return $shifted($node)
    }
    set node $parent($node)
  }
  return 0.0
}

proc clock_balance {port_name window top_margin} {
  set db [ord::get_db]
  set balance::sizes {}
  foreach size {1 2 4 8 16} {
    lappend balance::sizes [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
  }
  array set kids {}
  array set sinks {}
  balance::walk $port_name kids sinks
  report_worst_slack -max -digits 3
  array set arrival {}
  array set lo {}
  array set hi {}
  array set first {}
  balance::measure kids sinks arrival lo hi first root
  set latest $hi(root)
  set floor [expr {$latest - $window}]
  set ceiling [expr {$latest - $top_margin}]
  puts [format "clock balance: %d sinks of %s from %.3f to %.3f ns at the slow corner, window %.3f to %.3f ns" \
    [array size arrival] $port_name $lo(root) $latest $floor $ceiling]
  array set shifted {}
  set buffers 0
  set inputs 0
  set short 0
  set stack [list root]
  while {[llength $stack]} {
    set stack [lassign $stack node]
    set todo {}
    foreach sink $sinks($node) {
      if {$arrival($sink) >= $floor} continue
      if {[[$sink getInst] getMaster] isBlock} {
        puts [format "clock balance: SRAM clock pin %s/%s at %.3f ns is left early" \
          [[$sink getInst] getName] [[$sink getMTerm] getName] $arrival($sink)]
        incr short
        continue
      }
      lappend todo [list $sink $sink $arrival($sink) $arrival($sink)]
    }
    foreach child $kids($node) {
      if {![info exists lo($child)] || $lo($child) >= $floor} continue
      if {$hi($child) - $lo($child) <= $ceiling - $floor} {
        lappend todo [list $child $first($child) $lo($child) $hi($child)]
      } else {
        lappend stack $child
      }
    }
    foreach item $todo {
      lassign $item input ref low high
      set need [expr {$floor - $low}]
      set room [expr {$ceiling - $high}]
      lassign [balance::delay_input $input $ref $need $room] kept shift
      set shifted($input) $shift
      incr buffers $kept
      incr inputs
      if {$shift < $need} {
        incr short
      }
    }
  }
  # The spread that the extracted arrivals and the measured shifts give
  set earliest ""
  set latest ""
  foreach sink [array names arrival] {
    set time [expr {$arrival($sink) + [balance::shift_above $sink shifted]}]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  puts [format "clock balance: %d buffers at %d clock inputs, %d inputs short of the window;\
    expected arrivals from %.3f to %.3f ns, skew %.3f ns" \
    $buffers $inputs $short $earliest $latest [expr {$latest - $earliest}]]
  return $buffers
}
