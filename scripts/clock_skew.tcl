# Clock skew and insertion delay

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow trace.tcl]

set db_file [setting DB $flow_dir/4_cts.odb]
# On the final layout the extracted SPEF of each corner is read; without
# SPEF_PREFIX the tree is timed on placement estimates, as at the tree stage.
set spef_prefix [setting SPEF_PREFIX ""]
set judged_corners {slow fast}

# Budget from the clocking
# The tree may spend the 0.4 ns setup uncertainty that placement closed
# against. The derates split early and late by 10%, so insertion delay is held
# to ten times that. An SRAM clocked later than its flops by more than the
# fast flop's 0.16 ns clock-to-output loses hold at its inputs.
set skew_limit 0.40
set latency_limit 4.00
set sram_offset_limit(slow) 0.40
set sram_offset_limit(fast) 0.15
set port_fanout_limit 4

# Limits of sign-off's clocks check
# Registers at the ports must arrive within 3% of the period or 0.5 ns,
# whichever is wider, of the clock's mean arrival at every corner, and every
# register clock pin must see a slew of at most 150 ps at the typical corner.
set port_spread_floor 0.50
set port_spread_share 0.03
set clock_slew_limit 0.150

set failures 0
set unmeasured 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

puts "clock skew and insertion delay of $db_file"
if {![file exists $db_file]} {
  puts "FAIL: $db_file does not exist"
  exit 1
}
# Measure and judge, failing on any error
# A value that is missing or unreadable stops the script here, so it never
# passes without a measurement.
if {[catch {
  load_stage $db_file
  set block [ord::get_db_block]

  # Classify a load on a clock net
  proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^clk[01]$} $pin]} {
      return sram
    }
    if {[string match *__sdlclkp* $name] && $pin eq "CLK"} {
      return gate
    }
    if {[regexp {__(clkbuf|buf|clkinv|inv|dlygate)} $name]} {
      return buffer
    }
    if {[string match *__sdf* $name] && $pin eq "CLK"} {
      return flop
    }
    return other
  }

  # Walk a clock from its port to its sinks
  # Returns the sinks as {pin gate} pairs, where gate is the clock gate above the
  # sink or the empty string, and counts buffers and unknown loads.
  proc clock_sinks {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port_name has no net"
    }
    set sinks {}
    set buffers 0
    set others {}
    set queue [list [list [$bterm getNet] ""]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net gate
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        switch [load_kind $iterm] {
          sram - flop {
            lappend sinks [list $pin $gate]
          }
          gate {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
              lappend queue [list $output [$inst getName]]
            }
          }
          buffer {
            incr buffers
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $gate]
              }
            }
          }
          default {
            lappend others $pin
          }
        }
      }
    }
    return [list $sinks $buffers $others]
  }

  # Check that each clock has a built tree
  set clock_ports {core_clk clk reg_clk reg_clk}
  set tree_built 1
  foreach {clock port} $clock_ports {
    lassign [clock_sinks $port] sinks buffers others
    set sinks_of($clock) $sinks
    set port_loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    puts "$clock: [llength $sinks] sinks, $buffers buffers, $port_loads loads on port $port"
    if {[llength $others]} {
      puts "  note: [llength $others] loads that are no sink, such as [lindex $others 0]"
    }
    if {$buffers == 0 || $port_loads > $port_fanout_limit} {
      fail "$clock has no built tree ($buffers buffers, $port_loads loads on the port)"
      set tree_built 0
    }
    if {![llength $sinks]} {
      fail "$clock reaches no sink"
      set tree_built 0
    }
  }
  if {!$tree_built} {
    puts "FAIL: no built clock tree to measure"
    exit 1
  }

  step "Time the propagated clocks"
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  if {$spef_prefix ne ""} {
    foreach corner $::corners {
      set spef ${spef_prefix}_$corner.spef
      if {![file exists $spef]} {
        error "$spef does not exist"
      }
      read_spef -corner $corner $spef
      puts "parasitics at the $corner corner: extracted, from $spef"
    }
  } else {
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_skew -setup -corner slow -digits 3

  # Late arrival of the rising clock edge at a pin, in ns, for each corner
  proc latencies {pin_name clock} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
    return $found
  }

  # Measure every sink
  foreach {clock port} $clock_ports {
    foreach sink $sinks_of($clock) {
      lassign $sink pin gate
      set times [latencies $pin $clock]
      foreach corner $judged_corners {
        if {![dict exists $times $corner]} {
          incr unmeasured
          if {$unmeasured <= 5} {
            puts "  no $corner arrival of $clock at $pin"
          }
          continue
        }
        set latency($corner,$pin) [dict get $times $corner]
        lappend branch($clock,$corner,$gate) [dict get $times $corner]
      }
    }
  }
  if {$unmeasured} {
    puts "FAIL: $unmeasured sink arrivals could not be measured"
    exit 1
  }

  # Report each clock at each corner
  foreach {clock port} $clock_ports {
    foreach corner $judged_corners {
      set earliest ""
      set latest ""
      foreach sink $sinks_of($clock) {
        set pin [lindex $sink 0]
        set time $latency($corner,$pin)
        if {$earliest eq "" || $time < $latency($corner,$earliest)} {
          set earliest $pin
        }
        if {$latest eq "" || $time > $latency($corner,$latest)} {
          set latest $pin
        }
      }
      set insertion $latency($corner,$latest)
      set skew [expr {$insertion - $latency($corner,$earliest)}]
      set result($clock,$corner) [list $insertion $skew]
      puts [format "%-8s %-5s insertion %.3f ns at %s" $clock $corner $insertion $latest]
      puts [format "%-8s %-5s skew      %.3f ns, earliest %.3f ns at %s" $clock $corner $skew \
        $latency($corner,$earliest) $earliest]
    }
  }

  # Report the branches under each clock gate
  puts "\nbranch                                      sinks   mean ns at slow   spread"
  foreach key [lsort [array names branch *,slow,*]] {
    lassign [split $key ,] clock corner gate
    set times $branch($key)
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set label [expr {$gate eq "" ? "$clock root" : $gate}]
    puts [format "%-42s %6d   %8.3f        %.3f" $label [llength $times] $mean $spread]
  }

  # Compare each SRAM clock pin with its flops
  puts "\nSRAM clock pin                        flops        slow: pin  flops  offset   fast: pin  flops  offset"
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list [$inst getName] $inst]
    }
  }
  if {[llength $srams] != 6} {
    fail "expected six SRAMs, found [llength $srams]"
  }
  foreach pair [lsort -index 0 $srams] {
    lassign $pair name inst
    foreach port {0 1} {
      set pin $name/clk$port
      lassign [sram_port_flops $inst $port] kind flops
      if {![llength $flops]} {
        fail "$pin has no flops on its data pins"
        continue
      }
      if {![info exists latency(slow,$pin)]} {
        fail "$pin is on no clock tree"
        continue
      }
      set line [format "%-36s %2d %-8s" $pin [llength $flops] $kind]
      foreach corner $judged_corners {
        set sum 0.0
        foreach flop $flops {
          set flop_pin [$flop getName]/CLK
          if {![info exists latency($corner,$flop_pin)]} {
            fail "$flop_pin, a flop of $pin, is on no clock tree"
            continue
          }
          set sum [expr {$sum + $latency($corner,$flop_pin)}]
        }
        set mean [expr {$sum / [llength $flops]}]
        set offset [expr {$latency($corner,$pin) - $mean}]
        set sram_offset($corner,$pin) $offset
        append line [format "     %6.3f %6.3f %+7.3f" $latency($corner,$pin) $mean $offset]
      }
      puts $line
    }
  }

  # Find the registers at the data ports
  # A register is at a port if an input reaches it, or it reaches an output,
  # through combinational cells only. Clocks, resets and the scan and test
  # controls are left out, since case analysis holds the controls.
  proc is_register {inst} {
    return [string match *__sdf* [[$inst getMaster] getName]]
  }
  proc port_registers {port_name} {
    set bterm [$::block findBTerm $port_name]
    set found {}
    set seen [dict create]
    set queue [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      if {$forward} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            lappend found [$inst getName]
          } elseif {![[$inst getMaster] isBlock] && ![string match *__sdlclkp* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} {
                lappend queue [$out getNet]
              }
            }
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst]} {
          lappend found [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal]} {
              lappend queue [$in getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # Early and late arrival of the rising clock edge at a pin, for each corner
  proc mid_latencies {pin_name clock} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [dict create]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
        if {$name ne $clock} continue
        dict lappend found $corner [expr {[$path arrival] * 1e9}]
      }
      $paths finish
    }
    return [dict map {corner times} $found {
      expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
    }]
  }

  step "Measure the registers at the ports"
  set held_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode}
  array unset at_port
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $held_ports} continue
    foreach register [port_registers $name] {
      set at_port($register) 1
    }
  }
  puts "\nclock     corner    mean ns  registers at ports  widest ns  at"
  foreach {clock port} $clock_ports {
    set period [get_property [get_clocks $clock] period]
    set port_limit($clock) [expr {max($port_spread_floor, $port_spread_share * $period)}]
    array unset mid
    array unset arrival_sum
    foreach corner $corners {
      set arrival_sum($corner) 0.0
    }
    set count 0
    foreach sink $sinks_of($clock) {
      set pin [lindex $sink 0]
      if {![string match */CLK $pin]} continue
      set mid($pin) [mid_latencies $pin $clock]
      foreach corner $corners {
        if {![dict exists $mid($pin) $corner]} {
          error "no $corner arrival of $clock at $pin"
        }
        set arrival_sum($corner) [expr {$arrival_sum($corner) + [dict get $mid($pin) $corner]}]
      }
      incr count
    }
    foreach corner $corners {
      set mean [expr {$arrival_sum($corner) / $count}]
      set widest 0.0
      set widest_pin ""
      set registers 0
      foreach pin [array names mid] {
        if {![info exists at_port([string range $pin 0 end-4])]} continue
        incr registers
        set offset [expr {[dict get $mid($pin) $corner] - $mean}]
        if {abs($offset) >= abs($widest)} {
          set widest $offset
          set widest_pin $pin
        }
      }
      if {!$registers} {
        fail "$clock has no register at a port"
        continue
      }
      set port_spread($clock,$corner) [list $widest $widest_pin]
      puts [format "%-9s %-8s %7.3f  %18d  %+9.3f  %s" $clock $corner $mean $registers $widest $widest_pin]
    }
  }

  step "Measure the clock slew at the typical corner"
  set typical [sta::find_scene typical]
  set worst_slew 0.0
  set worst_slew_pin ""
  set slew_misses 0
  set slew_pins 0
  foreach {clock port} $clock_ports {
    foreach sink $sinks_of($clock) {
      set pin [lindex $sink 0]
      if {![string match */CLK $pin]} continue
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set slew 0.0
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $typical] max 0 4]
        if {![string is double -strict $text]} {
          error "unreadable slew '$text' at $pin"
        }
        set slew [expr {max($slew, $text)}]
      }
      incr slew_pins
      if {$slew > $clock_slew_limit} {
        incr slew_misses
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin
      }
    }
  }
  puts [format "clock slew at typical: worst %.0f ps at %s, %d of %d register clock pins over %.0f ps" \
    [expr {$worst_slew * 1000}] $worst_slew_pin $slew_misses $slew_pins [expr {$clock_slew_limit * 1000}]]

  # Judge against the budget
  puts ""
  foreach {clock port} $clock_ports {
    foreach corner $judged_corners {
      lassign $result($clock,$corner) insertion skew
      if {$skew > $skew_limit} {
        fail [format "%s skew at %s is %.3f ns, over %.2f ns" $clock $corner $skew $skew_limit]
      }
      if {$corner eq "slow" && $insertion > $latency_limit} {
        fail [format "%s insertion delay at slow is %.3f ns, over %.2f ns" $clock $insertion $latency_limit]
      }
    }
  }
  foreach key [lsort [array names port_spread]] {
    lassign [split $key ,] clock corner
    lassign $port_spread($key) widest pin
    if {abs($widest) > $port_limit($clock)} {
      fail [format "%s register %s is %+.3f ns from the mean arrival at %s, over %.2f ns" $clock $pin $widest \
        $corner $port_limit($clock)]
    }
  }
  if {$worst_slew > $clock_slew_limit} {
    fail [format "%d register clock pins over %.0f ps of slew at typical, worst %.0f ps at %s" $slew_misses \
      [expr {$clock_slew_limit * 1000}] [expr {$worst_slew * 1000}] $worst_slew_pin]
  }
  foreach key [lsort [array names sram_offset]] {
    lassign [split $key ,] corner pin
    if {abs($sram_offset($key)) > $sram_offset_limit($corner)} {
      fail [format "%s is %+.3f ns from its flops at %s, over %.2f ns" $pin $sram_offset($key) $corner \
        $sram_offset_limit($corner)]
    }
  }
} message]} {
  puts "FAIL: the check stopped: $message"
  exit 1
}

# Read an open item of this check
# A row of signoff/pending keyed clock_skew (clock_skew_b for the strip
# revision) lets a miss stay open with its reason, and such a row with
# nothing failing is an error.
set pending_key [expr {$revision eq "htd" ? "clock_skew" : "clock_skew_b"}]
set pending_reason ""
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
  set in [open $pending_file]
  while {[gets $in line] >= 0} {
    regexp "^$pending_key\\s+(.*)\$" $line -> pending_reason
  }
  close $in
}

if {$failures && $pending_reason ne ""} {
  puts "OPEN: clock figures over the budget (pending: $pending_reason)"
  exit 0
}
if {$failures} {
  puts "FAIL: $failures clock figures over the budget"
  exit 1
}
if {$pending_reason ne ""} {
  puts "FAIL: the clock figures pass, so remove $pending_key from signoff/pending"
  exit 1
}
puts "PASS: clock skew and insertion delay"
exit 0
