# Spreading full bins ahead of detailed routing
# Every detailed route of the base since the global route stage's slew repair
# has spent its tail in one area of the band's west end, pass control's
# constant tables, where cells took 98% of a 60 x 30 um area (logic 70.6%,
# the stage's slew buffers 17.3%, wire buffers 8.2%; runs/eco-stage.rst): the
# route ahead of the ECO stopped at 3 markers there, and the ECO's route at 22
# shorts. The global placer's target holds its large bins near 60%, and the
# repairs after it add their buffers beside the gates that they drive, so
# small areas end up full. Here the cells of each 20 um bin filled beyond a
# fraction get a site of placement padding on each side, and the legalizer,
# which then finds no room for all of them in the bin, moves some to the
# nearest free sites around it; the padding is then taken off again.

# Fill of each bin: the area of placed cells over the area of rows in it
# Fill, decap and tap cells are not counted; diodes and buffers are.
proc bin_fill {bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {int($bin * $dbu)}]
  set capacity [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $size}]
    for {set x [expr {[$box xMin] / $size}]} {$x * $size < [$box xMax]} {incr x} {
      set left [expr {max([$box xMin], $x * $size)}]
      set right [expr {min([$box xMax], ($x + 1) * $size)}]
      if {$right > $left} {
        dict incr capacity $x,$y [expr {($right - $left) * $height}]
      }
    }
  }
  set used [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {__(fill|decap|tap)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $size}],[expr {([$box yMin] + [$box yMax]) / 2 / $size}]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
    dict lappend members $key $inst
  }
  set fills [dict create]
  dict for {key area} $used {
    if {![dict exists $capacity $key] || [dict get $capacity $key] == 0} {
      continue
    }
    dict set fills $key [list [expr {double($area) / [dict get $capacity $key]}] [dict get $members $key]]
  }
  return $fills
}

# Count the bins at or over some fills, and the fullest one
proc report_bin_fill {label bin} {
  set fills [bin_fill $bin]
  set over {0.80 0 0.85 0 0.90 0 0.95 0}
  set fullest 0.0
  set fullest_key ""
  dict for {key entry} $fills {
    set fill [lindex $entry 0]
    foreach limit {0.80 0.85 0.90 0.95} {
      if {$fill >= $limit} {
        dict incr over $limit
      }
    }
    if {$fill > $fullest} {
      set fullest $fill
      set fullest_key $key
    }
  }
  lassign [split $fullest_key ,] x y
  puts [format "bin fill %s: %d bins of %d um; at 80%% or more %d, 85%% %d, 90%% %d, 95%% %d; fullest %.1f%% at x %d um, y %d um" \
    $label [dict size $fills] $bin [dict get $over 0.80] [dict get $over 0.85] [dict get $over 0.90] \
    [dict get $over 0.95] [expr {100 * $fullest}] [expr {$x * $bin}] [expr {$y * $bin}]]
  return $fills
}

# Pad the movable cells of the bins filled to the fraction or more, legalize,
# and take the padding off; repeat while such bins remain, at most rounds
# times. The tie cells keep their own padding, which is larger where set.
proc spread_full_bins {fill bin padding rounds} {
  set block [ord::get_db_block]
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start $inst [$inst getLocation]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set fills [report_bin_fill "before round $round" $bin]
    set padded {}
    dict for {key entry} $fills {
      lassign $entry bin_fill members
      if {$bin_fill < $fill} continue
      foreach inst $members {
        if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
        if {[[$inst getMaster] getName] eq $::tie_cell} continue
        lappend padded $inst
      }
    }
    if {[llength $padded] == 0} {
      break
    }
    puts "round $round: [llength $padded] cells padded by $padding sites on each side"
    foreach inst $padded {
      dpl::set_padding_inst $inst $padding $padding
    }
    detailed_placement
    foreach inst $padded {
      dpl::set_padding_inst $inst 0 0
    }
  }
  report_bin_fill "after spreading" $bin
  set moved 0
  set farthest 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![dict exists $start $inst]} continue
    lassign [dict get $start $inst] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "spreading moved %d cells, the farthest by %.1f um" $moved $farthest]
}
