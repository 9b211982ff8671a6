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
# clock_balance walks the clock's tree from its port and times it with every
# clock net estimated from placement, each sink's arrival carrying its
# difference between the extraction and that estimate as a fixed offset, so
# that it starts from the extracted arrivals (take_offsets). It takes the
# latest slow arrival U over the sinks (register and SRAM clock pins) and asks
# every sink to arrive at U - window or later while none passes U -
# top_margin. From the top down, a node (clock buffer or clock gate) whose
# sinks are all early and spread less than the window gets clock buffers in
# front of its clock input, one at a time; each is sized for the smallest
# delay that still reaches the window, and one that overshoots the room left
# under U - top_margin at every size is taken out again. A node whose sinks
# spread wider passes the question on to its children, and a register on its
# output net gets the buffers itself. SRAM clock pins are left as they are.
#
# Each shift is measured at a sink under the node, as the change of its
# arrival between two estimates. A buffer at a node's input also changes the
# load on the net in front of it, so the other branches on that net move
# too: on the slew-repaired base route, 24 buffers at the trunk's spokes took
# every sink about 0.2 ns earlier, the latest from 3.910 to 3.676 ns, which
# the sum of the measured shifts did not show. So every sink is measured
# again after a pass down the tree, the window is hung again from the latest
# sink as measured then, and passes go on until one adds no buffer. A new
# estimate on a net whose cells did not change does not reach the stored
# delays by itself, so the delays are invalidated after it; before that was
# done, each first shift was measured from the extracted net to the
# estimated one. The caller legalizes the buffers and routes their nets.

namespace eval balance {
  variable corner slow
  variable sizes {}
  variable index 0
  variable prefix clkbuf_balance
  variable parent
  array set parent {}
  variable offset
  array set offset {}
  variable changed
  array set changed {}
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

proc balance::estimate {net {record 1}} {
  variable changed
  if {$record} {
    set changed([$net getName]) 1
  }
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
  # The ECO's second round finds the first round's buffers in the design
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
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
  variable changed
  unset -nocomplain changed([$out getName])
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
proc balance::walk {port_name kids_name sinks_name {nets_name ""}} {
  upvar $kids_name kids $sinks_name sinks
  if {$nets_name ne ""} {
    upvar $nets_name nets
  }
  set nets {}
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
    lappend nets $net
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
  variable offset
  foreach sink $sinks($node) {
    set time [arrival $sink]
    if {[info exists offset($sink)]} {
      set time [expr {$time + $offset($sink)}]
    }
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

# Time the tree with every clock net estimated, and the extraction as offsets
# Each sink's arrival is its estimated arrival plus its difference between
# extraction and estimate at the start. A change to a net in front of a node
# then moves every sink that the net reaches, under the node or not, by the
# difference of two estimates, and the re-measured arrivals carry the
# change's effect on the other branches too.
proc balance::take_offsets {port_name} {
  variable offset
  array unset offset
  array set kids {}
  array set sinks {}
  walk $port_name kids sinks nets
  array set extracted {}
  array set lo {}
  array set hi {}
  array set first {}
  measure kids sinks extracted lo hi first root
  foreach net $nets {
    estimate $net 0
  }
  # A new estimate on an unchanged net does not reach the stored delays
  sta::delays_invalid
  array set estimated {}
  measure kids sinks estimated lo hi first root
  set spread_low ""
  set spread_high ""
  foreach sink [array names extracted] {
    set offset($sink) [expr {$extracted($sink) - $estimated($sink)}]
    if {$spread_low eq "" || $offset($sink) < $spread_low} {
      set spread_low $offset($sink)
    }
    if {$spread_high eq "" || $offset($sink) > $spread_high} {
      set spread_high $offset($sink)
    }
  }
  puts [format "clock balance: %d clock nets estimated; extraction less estimate at the sinks from %.3f to %.3f ns" \
    [llength $nets] $spread_low $spread_high]
}

# One pass down the tree: delay every early node into the window
# Returns the buffers kept and the inputs that stayed short.
proc balance::pass {port_name floor ceiling} {
  survey $port_name kids sinks arrival lo hi first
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
      lassign [delay_input $input $ref $need $room] kept shift
      puts [format "clock balance: %s/%s from %.3f-%.3f ns, need %.3f, room %.3f: %d buffers, shift %.3f ns" \
        [[$input getInst] getName] [[$input getMTerm] getName] $low $high $need $room $kept $shift]
      incr buffers $kept
      incr inputs
      if {$shift < $need} {
        incr short
      }
    }
  }
  return [list $buffers $inputs $short]
}

# Earliest and latest arrival over the sinks, with the offsets
proc balance::spread {port_name} {
  survey $port_name kids sinks arrival lo hi first
  return [list $lo(root) $hi(root)]
}

# Walk the tree and measure every sink, into the caller's arrays
proc balance::survey {port_name kids_name sinks_name arrival_name lo_name hi_name first_name} {
  upvar $kids_name kids $sinks_name sinks $arrival_name arrival $lo_name lo $hi_name hi \
    $first_name first
  array set kids {}
  array set sinks {}
  walk $port_name kids sinks
  array set arrival {}
  array set lo {}
  array set hi {}
  array set first {}
  measure kids sinks arrival lo hi first root
}

# Balance the clock of a port
# Passes go down the tree until one adds no buffer, at most max_passes; each
# starts from every sink measured again, so that a pass sees what the
# buffers of the passes before it did to the other branches (a buffer at a
# spoke's input lightens the trunk, and every other spoke arrives earlier).
# The window stays where the extraction put it. restore is a script that
# reads the extraction again at the end; the nets that the balance changed
# or made are then estimated again over it.
proc clock_balance {port_name window top_margin {restore ""} {max_passes 3}} {
  set db [ord::get_db]
  set balance::sizes {}
  foreach size {1 2 4 8 16} {
    lappend balance::sizes [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
  }
  array unset balance::changed
  report_worst_slack -max -digits 3
  balance::take_offsets $port_name
  lassign [balance::spread $port_name] earliest latest
  puts [format "clock balance: sinks of %s from %.3f to %.3f ns at the slow corner" \
    $port_name $earliest $latest]
  set buffers 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # The window hangs from the latest sink as measured now
    set floor [expr {$latest - $window}]
    set ceiling [expr {$latest - $top_margin}]
    if {$earliest >= $floor} break
    puts [format "clock balance: pass %d, window %.3f to %.3f ns" $pass $floor $ceiling]
    lassign [balance::pass $port_name $floor $ceiling] added inputs short
    incr buffers $added
    lassign [balance::spread $port_name] earliest latest
    puts [format "clock balance: pass %d, %d buffers at %d clock inputs, %d short of the window;\
      arrivals measured again from %.3f to %.3f ns, skew %.3f ns" \
      $pass $added $inputs $short $earliest $latest [expr {$latest - $earliest}]]
    if {$added == 0} break
  }
  if {$restore ne ""} {
    uplevel #0 $restore
    set nets 0
    foreach name [array names balance::changed] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} {
        balance::estimate $net 0
        incr nets
      }
    }
    sta::delays_invalid
    puts "clock balance: extraction read again, $nets changed clock nets estimated over it"
  }
  puts [format "clock balance: %d buffers; expected arrivals from %.3f to %.3f ns, skew %.3f ns" \
    $buffers $earliest $latest [expr {$latest - $earliest}]]
  return $buffers
}
