# Clock tree

source [file join [file dirname [info script]] setup.tcl]

step "Read the placement"
load_stage $flow_dir/3_place.odb
read_sdc $sdc_func
set block [ord::get_db_block]

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters $tie_cell -left 1 -right 1

source [file join [file dirname [info script]] trace.tcl]

# Take the SRAM clock pins off their nets
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops, so the pins are hung on the register tree once it is built.
step "Take the SRAM clock pins off the clock nets"
set sram_pins {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
foreach pair [lsort -index 0 $srams] {
  set inst [lindex $pair 1]
  foreach port {0 1} {
    set iterm [$inst findITerm clk$port]
    set net [$iterm getNet]
    lassign [sram_port_flops $inst $port] kind flops
    if {![llength $flops]} {
      error "[$inst getName]/clk$port has no flops on its data pins"
    }
    lappend sram_pins [list $inst $port [$net getName] $kind $flops]
    $iterm disconnect
    puts "[$inst getName]/clk$port off [$net getName], [llength $flops] $kind flops"
  }
}

# Middle of a list of pins, in database units
proc middle {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Group pins by bisecting along the longer side until each group spans at
# most the given size and holds at most the given count
proc trunk_groups {iterms span fanout} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $fanout && max($dx, $dy) <= $span || [llength $iterms] == 1} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [trunk_groups $low $span $fanout] [trunk_groups $high $span $fanout]]
}

# Sort flop clock pins into square tiles of the given size
# Tiles with fewer than min_flops join the nearest larger tile within one
# tile's reach, and tiles with more than max_flops are halved until they
# hold no more. Returns the tiles as lists of pins, the largest first.
proc flop_tiles {iterms size min_flops max_flops} {
  array set tile {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend tile([expr {$x / $size}],[expr {$y / $size}]) $iterm
  }
  foreach key [lsort [array names tile]] {
    if {[llength $tile($key)] >= $min_flops} continue
    lassign [middle $tile($key)] x y
    set best ""
    foreach other [array names tile] {
      if {$other eq $key || [llength $tile($other)] < $min_flops} continue
      lassign [middle $tile($other)] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance <= $size && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend tile($best) {*}$tile($key)
      unset tile($key)
    }
  }
  set sizes {}
  foreach key [array names tile] {
    foreach part [trunk_groups $tile($key) $size $max_flops] {
      lappend sizes [list [llength $part] $part]
    }
  }
  set tiles {}
  foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    lappend tiles [lindex $entry 1]
  }
  return $tiles
}

# Move pins to a new clock net driven from the given output of a new instance
# The instance sits at the middle of the pins.
proc drive_pins {master name output net_name iterms} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [middle $iterms] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer of the given master ahead of a pin
# It sits on the pin's own spot unless a place is given.
proc buffer_pin {iterm master name {place {}}} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [$iterm getAvgXY] ok x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split the core clock's flops by region
# The tree builder gives the flops behind each clock gate a tree of their
# own, rooted at the gate, and one tree to all ungated flops. The flops of
# the mean tracker, the arrays, the lanes and the ungated control lie
# scattered over up to 2 mm, which made those trees deep and uneven inside:
# 0.5 to 0.7 ns between the first and last flop of one tree. The flops are
# sorted into square tiles. Each tile of a gate beyond its largest gets a copy
# of the gate on the same enable, and each tile of ungated flops a clock
# buffer on the clock port's net. Gates and buffers sit at the middle of
# their flops, so that every tree spans one tile.
step "Split the core clock's flops by region"
set units [$block getDbUnitsPerMicron]
set tile_size [expr {round([setting CLOCK_TILE_UM 400] * $units)}]
set tile_min_flops [setting CLOCK_TILE_MIN_FLOPS 16]
set tile_max_flops [setting CLOCK_TILE_MAX_FLOPS 300]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
set roots {}
set copies 0
foreach pair [lsort -index 0 $gates] {
  set gate [lindex $pair 1]
  lappend roots [clock_root [[$gate findITerm CLK] getNet]]
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  set flops_only 1
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
    lappend loads $iterm
  }
  if {!$flops_only || [llength $loads] < 2} continue
  set tiles [flop_tiles $loads $tile_size $tile_min_flops $tile_max_flops]
  set summary {}
  set index 0
  foreach iterms $tiles {
    if {$index == 0} {
      lassign [middle $iterms] x y
      $gate setLocation $x $y
    } else {
      set copy [drive_pins [$gate getMaster] [$gate getName]_r$index GCLK [$gclk getName]_r$index $iterms]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      incr copies
    }
    lappend summary [llength $iterms]
    incr index
  }
  puts "[$gate getName]: [llength $loads] flops in [llength $tiles] tiles ([join $summary {, }])"
}
puts "$copies gate copies"

# Ungated flops of the core clock, whose port clocks the most gates
set core_port ""
foreach root [lsort -unique $roots] {
  if {$core_port eq "" || [llength [lsearch -all $roots $root]] > [llength [lsearch -all $roots $core_port]]} {
    set core_port $root
  }
}
set port_net [[$block findBTerm $core_port] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend loads $iterm
  }
}
set tiles [flop_tiles $loads $tile_size $tile_min_flops $tile_max_flops]
set tile_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set summary {}
set index 0
foreach iterms $tiles {
  set buffer [drive_pins $tile_buffer clkbuf_tile_${index}_$core_port X clknet_tile_${index}_$core_port $iterms]
  [$buffer findITerm A] connect $port_net
  lappend summary [llength $iterms]
  incr index
}
puts "$core_port: [llength $loads] ungated flops in [llength $tiles] tiles ([join $summary {, }])"

step "Build the clock trees"
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

# Rebuild the core clock's trunk
# The tree builder's trunk above the gates and tile buffers went through up
# to six stages and reached the tree roots between 1.4 and 3.0 ns, the west
# of the band last. It is taken out down to the gates and tile buffers, whose
# trees stay. The new trunk has three stages to every tree root: a buffer
# under the clock port, a spoke driver beside it for each group of tree
# roots, and a buffer at the middle of the group. A far group is then no
# deeper than a near one, only its spoke wire is longer.
step "Rebuild the core clock's trunk"
set trunk_span [expr {round([setting CLOCK_TRUNK_UM 500] * $units)}]
set trunk_fanout [setting CLOCK_TRUNK_FANOUT 8]
set trunk_buffer [[ord::get_db] findMaster [setting CLOCK_TRUNK_CELL sky130_fd_sc_hd__buf_16]]

# Find the trees' roots below the port, and the trunk cells above them
set tree_roots {}
set trunk_insts {}
set trunk_nets {}
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp* $master] || [string match clkbuf_tile_* [$inst getName]]
        || [string match *__sdf* $master]} {
      lappend tree_roots $iterm
      continue
    }
    if {![regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv)_} $master]} {
      error "unexpected cell [$inst getName] ($master) in the core clock's trunk"
    }
    lappend trunk_insts $inst
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend trunk_nets $output
      lappend queue $output
    }
  }
}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
foreach inst $trunk_insts {
  odb::dbInst_destroy $inst
}
puts "took out [llength $trunk_insts] trunk cells above [llength $tree_roots] trees"

# Place the root under the clock port
set port_box [[$block findBTerm $core_port] getBBox]
set core_box [$block getCoreArea]
set port_x [expr {min(max([$port_box xCenter], [$core_box xMin]), [$core_box xMax])}]
set port_y [expr {min(max([$port_box yCenter], [$core_box yMin]), [$core_box yMax] - 2720)}]

# Drive each group of tree roots from a spoke of its own
set spokes {}
set index 0
foreach group [trunk_groups $tree_roots $trunk_span $trunk_fanout] {
  set buffer [drive_pins $trunk_buffer clkbuf_trunk_0_${index}_$core_port X \
    clknet_trunk_0_${index}_$core_port $group]
  set spoke [drive_pins $trunk_buffer clkbuf_trunk_spoke_${index}_$core_port X \
    clknet_trunk_spoke_${index}_$core_port [list [$buffer findITerm A]]]
  $spoke setLocation $port_x $port_y
  lappend spokes [$spoke findITerm A]
  incr index
}
set root [drive_pins $trunk_buffer clkbuf_trunk_port_$core_port X clknet_trunk_port_$core_port $spokes]
$root setLocation $port_x $port_y
[$root findITerm A] connect $port_net
puts "trunk: [llength $tree_roots] tree roots in $index groups, each on a spoke from the port"

# Hang each SRAM clock pin on the leaf that clocks most of its flops
# The pin gets a buffer of its own beside that leaf's buffer and on the same
# input, because the wire out to the SRAM edge slowed the leaf's flops past
# 150 ps of slew at the typical corner when the pin hung on the leaf itself.
step "Hang the SRAM clock pins on the register tree"
foreach entry $sram_pins {
  lassign $entry inst port old_net kind flops
  array unset count
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    incr count([$net getName])
  }
  set best ""
  foreach name [lsort [array names count]] {
    if {$best eq "" || $count($name) > $count($best)} {
      set best $name
    }
  }
  set clock_pin [$inst findITerm clk$port]
  set leaf [[[$block findNet $best] getFirstOutput] getInst]
  if {[string match *__clkbuf_* [[$leaf getMaster] getName]]} {
    set name clkbuf_[$inst getName]_clk$port
    set buffer [drive_pins [$leaf getMaster] $name X ${name}_net [list $clock_pin]]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    $buffer setLocation {*}[$leaf getLocation]
    puts "[$inst getName]/clk$port on its own buffer beside [$leaf getName] ($count($best) of [llength $flops] $kind flops)"
  } else {
    $clock_pin connect [$block findNet $best]
    puts "[$inst getName]/clk$port on $best ($count($best) of [llength $flops] $kind flops)"
  }
}

step "Legalize the tree"
detailed_placement

# Balance the trees
# Each tree below a gate or tile buffer is measured by the mean arrival of its
# flops at the slow corner. The latest tree sets the target, and every other
# tree gets a chain of clock buffers ahead of its root, as many as bring its
# mean closest to the target, measured again after each round. The last
# rounds try each buffer size on the last buffer of each chain and keep the
# size that comes closest.
step "Balance the trees"
set_propagated_clock [all_clocks]

# Late arrival at the slow corner of one pin, in ns
proc slow_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne "slow"} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return [expr {$latest * 1e9}]
}

# Mean slow arrival of each tree's flops, by the tree root's instance name
proc tree_means {roots} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  set means {}
  foreach root $roots {
    set inst [$root getInst]
    set output [expr {[string match *__sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set sum 0.0
    set count 0
    set nets [list [[$inst findITerm $output] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match *__sdf* $master]} {
          set sum [expr {$sum + [slow_arrival [$load getName]/CLK]}]
          incr count
        } elseif {[regexp {__clkbuf_} $master] && [[$load getFirstOutput] getNet] ne "NULL"} {
          lappend nets [[$load getFirstOutput] getNet]
        }
      }
    }
    dict set means [$inst getName] [expr {$count ? $sum / $count : 0.0}]
  }
  return $means
}

set roots {}
foreach iterm $tree_roots {
  if {![string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots $iterm
  }
}
set balance_step [setting CLOCK_BALANCE_STEP 0.25]
array set chain {}
array set step {}
set delay_index 0
set moved {}
set means [tree_means $roots]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "tree means %.3f to %.3f ns before balancing, the latest:" \
  [tcl::mathfunc::min {*}[dict values $means]] $target]
foreach {name mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 9] {
  puts [format "  %-44s %.3f ns" $name $mean]
}

# Lift the latest trees one trunk level
# The latest tree sets the target for all others. The latest tree in turn
# has its root moved from its trunk buffer to the net that feeds that buffer,
# one stage nearer the port, for as long as that brings the latest mean down.
set root_of {}
foreach root $roots {
  dict set root_of [[$root getInst] getName] $root
}
set lifts [setting CLOCK_LIFTS 8]
for {set lift 1} {$lift <= $lifts} {incr lift} {
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
  set before [dict get $means $latest]
  set root [dict get $root_of $latest]
  set net [$root getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_trunk_* [$driver getName]]} break
  set up [[$driver findITerm A] getNet]
  if {[$up getFirstOutput] eq "NULL"} break
  $root disconnect
  $root connect $up
  set lifted [tree_means $roots]
  set after [tcl::mathfunc::max {*}[dict values $lifted]]
  puts [format "lift %s from %s: latest mean %.3f to %.3f ns" $latest [$driver getName] $before $after]
  if {$after >= $before - 0.005} {
    $root disconnect
    $root connect $net
    set means [tree_means $roots]
    break
  }
  set means $lifted
  if {[llength [$net getITerms]] == 1} {
    [$driver getFirstOutput] disconnect
    [$driver findITerm A] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
}
set target [tcl::mathfunc::max {*}[dict values $means]]

for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach root $roots {
    set name [[$root getInst] getName]
    if {![info exists chain($name)]} {
      set chain($name) {}
      set step($name) $balance_step
    }
    set gap [expr {$target - [dict get $means $name]}]
    set extra [expr {int(floor($gap / $step($name) + 0.5))}]
    if {$extra > 0} {
      for {set i 0} {$i < $extra} {incr i} {
        lappend chain($name) [buffer_pin $root $trunk_buffer clkbuf_delay_${delay_index}_$core_port]
        incr delay_index
      }
    } elseif {$extra < 0 && [llength $chain($name)]} {
      set extra [expr {max($extra, -[llength $chain($name)])}]
      set names {}
      foreach buffer [lrange $chain($name) end+[expr {$extra + 1}] end] {
        lappend names [$buffer getName]
      }
      set chain($name) [lrange $chain($name) 0 end+$extra]

      # Estimate again first, since buffers added earlier in the round left
      # nets marked for a new estimate and remove_buffers stops on them (EST-0104)
      estimate_parasitics -placement
      remove_buffers {*}$names
    } else {
      continue
    }
    dict set moved $name [list [dict get $means $name] $extra]
    incr changed [expr {abs($extra)}]
  }
  if {!$changed} break
  set means [tree_means $roots]
  # Learn each tree's delay a buffer from what this round moved
  foreach name [dict keys $moved] {
    lassign [dict get $moved $name] before extra
    set observed [expr {([dict get $means $name] - $before) / $extra}]
    if {$observed > 0.05} {
      set step($name) $observed
    }
  }
  set moved {}
  puts [format "round %d: %d buffers added or removed, tree means %.3f to %.3f ns" $round $changed \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# Size the last buffer of each chain
# The sizes are kept only if they narrow the spread of the tree means.
set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
set unsized $means
array unset closest
array unset unsized_master
foreach root $roots {
  set name [[$root getInst] getName]
  if {[llength $chain($name)]} {
    set unsized_master($name) [[[lindex $chain($name) end] getMaster] getName]
    set closest($name) [list [expr {abs($target - [dict get $means $name])}] $unsized_master($name)]
  }
}
foreach size $sizes {
  foreach name [array names closest] {
    [lindex $chain($name) end] swapMaster [[ord::get_db] findMaster $size]
  }
  set means [tree_means $roots]
  foreach name [array names closest] {
    set miss [expr {abs($target - [dict get $means $name])}]
    if {$miss < [lindex $closest($name) 0]} {
      set closest($name) [list $miss $size]
    }
  }
}
foreach name [array names closest] {
  [lindex $chain($name) end] swapMaster [[ord::get_db] findMaster [lindex $closest($name) 1]]
}
set means [tree_means $roots]
set sized_spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
if {$sized_spread >= $spread} {
  puts [format "sizing widened the tree means from %.3f to %.3f ns, so it is undone" $spread $sized_spread]
  foreach name [array names unsized_master] {
    [lindex $chain($name) end] swapMaster [[ord::get_db] findMaster $unsized_master($name)]
  }
  set means [tree_means $roots]
}
puts [format "tree means %.3f to %.3f ns after sizing, %d delay buffers" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $delay_index]

# Delay the flops that the tree builder clocks far ahead of their tree
# It hangs an odd flop on an upper level of a tree now and then, 0.4 ns
# ahead of the rest. Each flop more than early_limit ahead of its tree's mean
# gets small clock buffers in front of its clock pin.
set early_limit [setting CLOCK_EARLY_LIMIT 0.15]
set early_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set early_flops 0
foreach root $roots {
  set inst [$root getInst]
  set mean [dict get $means [$inst getName]]
  set output [expr {[string match *__sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  set nets [list [[$inst findITerm $output] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *__sdf* $master]} {
        set gap [expr {$mean - [slow_arrival [$load getName]/CLK]}]
        if {$gap > $early_limit} {
          set extra [expr {max(1, int(floor($gap / $balance_step + 0.5)))}]
          for {set i 0} {$i < $extra} {incr i} {
            buffer_pin $iterm $early_buffer clkbuf_early_${delay_index}_$core_port
            incr delay_index
          }
          puts [format "%s: %.3f ns ahead of its tree, %d buffers" [$load getName] $gap $extra]
          incr early_flops
        }
      } elseif {[regexp {__clkbuf_} $master] && [[$load getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
}
puts "$early_flops flops delayed"

# Split the leaf nets with slow edges
# A leaf in a sparse tile of the mean tracker drives flops up to 300 um
# apart, and reached 142 ps of slew at the typical corner against the 150 ps
# limit, before routing. Each leaf net with a flop clock pin over leaf_slew
# gets a second buffer of the same size on the same input, and the two take
# one half of the flops each, split across the longer side.
step "Split the slow leaf nets"
set leaf_slew [setting CLOCK_LEAF_SLEW 0.12]
set typical [sta::find_scene typical]

# Worst slew at the typical corner of a pin, in ns
proc typical_slew {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $::typical] max 0 4])}]
  }
  return $slew
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  set slow_nets {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    set slew [typical_slew [$inst getName]/CLK]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $leaf_slew} {
      dict set slow_nets [[$inst findITerm CLK] getNet] 1
    }
  }
  puts [format "round %d: worst flop clock slew %.0f ps at typical, %d leaf nets over %.0f ps" $round \
    [expr {$worst * 1000}] [dict size $slow_nets] [expr {$leaf_slew * 1000}]]
  if {![dict size $slow_nets]} break
  set index 0
  foreach net [dict keys $slow_nets] {
    set driver [[$net getFirstOutput] getInst]
    if {![string match *__clkbuf_* [[$driver getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    lassign [trunk_groups $loads [expr {1 << 30}] [expr {([llength $loads] + 1) / 2}]] kept moved
    set name [$driver getName]_split$round
    set clone [drive_pins [$driver getMaster] $name X ${name}_net $moved]
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    lassign [middle $kept] x y
    $driver setLocation $x $y
    incr index
  }
  puts "split $index leaf nets"
}

# Read the constraints again against the built tree
# at_mean_arrival then gives the port budgets a reference pin.
step "Read the constraints against the tree"
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Free the test controls for design and hold repair
# Setup is repaired last, with functional case analysis as at placement, so
# that it can win back what the hold buffers cost.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

step "Repair slews and loads"
repair_design -verbose

step "Repair hold"
estimate_parasitics -placement
set hold_margin [setting HOLD_MARGIN 0.05]
repair_timing -hold -hold_margin $hold_margin -verbose

step "Repair setup"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -verbose

step "Legalize"
detailed_placement
check_placement -verbose

step "Report timing"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $flow_dir/4_cts_timing.rpt
report_clock_skew -setup -digits 3 > $report
report_clock_skew -hold -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  -format full_clock_expanded >> $report
foreach entry $sram_pins {
  set name [[lindex $entry 0] getName]
  set port [lindex $entry 1]
  report_checks -corner slow -path_delay max -through [get_pins $name/dout$port*] \
    -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area

step "Write the clock tree"
write_db $flow_dir/4_cts.odb
