# Region density map

# Cell area of the netlist in tiles of about 100 um, over each tile's area
# outside the SRAMs. Taps and fillers are left out. Channels count as area,
# as they do in the utilization. Tiles that are less than a quarter free are
# shown but not judged.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/3_gplace.odb"}]
set limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : 0.60}]
set tile_target 100.0

puts "density map of $db_file, limit [expr {round($limit * 100)}]%"
if {![file exists $db_file]} {
  puts "FAIL: $db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $units}]
set y0 [expr {[$core yMin] / $units}]
set x1 [expr {[$core xMax] / $units}]
set y1 [expr {[$core yMax] / $units}]
set columns [expr {max(1, round(($x1 - $x0) / $tile_target))}]
set rows [expr {max(1, round(($y1 - $y0) / $tile_target))}]
set tile_w [expr {($x1 - $x0) / $columns}]
set tile_h [expr {($y1 - $y0) / $rows}]

# Spread a rectangle over the tiles it overlaps
proc spread {kind bx0 by0 bx1 by1} {
  global x0 y0 tile_w tile_h columns rows area
  set first_column [expr {max(0, int(floor(($bx0 - $x0) / $tile_w)))}]
  set last_column [expr {min($columns - 1, int(floor(($bx1 - $x0) / $tile_w)))}]
  set first_row [expr {max(0, int(floor(($by0 - $y0) / $tile_h)))}]
  set last_row [expr {min($rows - 1, int(floor(($by1 - $y0) / $tile_h)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set tx0 [expr {$x0 + $column * $tile_w}]
    set dx [expr {min($bx1, $tx0 + $tile_w) - max($bx0, $tx0)}]
    if {$dx <= 0} continue
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set ty0 [expr {$y0 + $row * $tile_h}]
      set dy [expr {min($by1, $ty0 + $tile_h) - max($by0, $ty0)}]
      if {$dy <= 0} continue
      set area($kind,$column,$row) [expr {$area($kind,$column,$row) + $dx * $dy}]
    }
  }
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set area(cell,$column,$row) 0.0
    set area(macro,$column,$row) 0.0
  }
}

# Sum the cells and macros
set cells 0
set unplaced 0
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set bx0 [expr {[$box xMin] / $units}]
  set by0 [expr {[$box yMin] / $units}]
  set bx1 [expr {[$box xMax] / $units}]
  set by1 [expr {[$box yMax] / $units}]
  if {[$master isBlock]} {
    spread macro $bx0 $by0 $bx1 $by1
  } else {
    spread cell $bx0 $by0 $bx1 $by1
    set cell_total [expr {$cell_total + ($bx1 - $bx0) * ($by1 - $by0)}]
    incr cells
  }
}
if {$cells == 0 || $unplaced > 0} {
  puts "FAIL: $cells placed cells and $unplaced unplaced, so the map means nothing"
  exit 1
}
puts [format "%d cells, %.0f um2, tiles of %.1f x %.1f um" $cells $cell_total $tile_w $tile_h]

# Print the map, north row first
set worst 0.0
set worst_tile ""
set over 0
set judged 0
set tile_area [expr {$tile_w * $tile_h}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%7.0f |" [expr {$y0 + $row * $tile_h}]]
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {$tile_area - $area(macro,$column,$row)}]
    if {$free < 0.25 * $tile_area} {
      append line "  ##"
      continue
    }
    set density [expr {$area(cell,$column,$row) / $free}]
    incr judged
    if {$density > $worst} {
      set worst $density
      set worst_tile [format "x %.0f y %.0f" [expr {$x0 + $column * $tile_w}] [expr {$y0 + $row * $tile_h}]]
    }
    if {$density > $limit} {
      incr over
      append line [format " %3.0f*" [expr {100 * $density}]]
    } else {
      append line [format " %3.0f " [expr {100 * $density}]]
    }
  }
  puts $line
}
puts "(percent of each tile's area outside the SRAMs; ## is SRAM, * is over the limit)"
puts [format "highest %.1f%% at %s, %d of %d tiles over %.0f%%" [expr {100 * $worst}] $worst_tile $over $judged [expr {100 * $limit}]]
# Read an open item of this check
# A row of signoff/pending keyed density_map (density_map_b for the strip
# revision) lets a miss stay open with its reason, and such a row with
# nothing over the limit is an error.
set pending_key [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "htd_b" ? "density_map_b" : "density_map"}]
set pending_reason ""
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set in [open $pending_file]
  while {[gets $in line] >= 0} {
    regexp "^$pending_key\\s+(.*)\$" $line -> pending_reason
  }
  close $in
}

if {$over > 0 && $pending_reason ne ""} {
  puts "OPEN: region density above the limit (pending: $pending_reason)"
  exit 0
}
if {$over > 0} {
  puts "FAIL: region density above the limit"
  exit 1
}
if {$pending_reason ne ""} {
  puts "FAIL: region density passes, so remove $pending_key from signoff/pending"
  exit 1
}
puts "PASS: region density"
exit 0
