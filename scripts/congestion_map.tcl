# Global-route congestion dump

source [file join [file dirname [info script]] .. flow setup.tcl]

set db_file [setting DB $flow_dir/3_place.odb]
set out_dir [file normalize [setting OUT $flow_dir/congestion]]
set route [setting ROUTE 1]

puts "congestion map of $db_file into $out_dir"
if {![file exists $db_file]} {
  puts "FAIL: $db_file does not exist"
  exit 1
}
file mkdir $out_dir
foreach old [glob -nocomplain $out_dir/*.csv $out_dir/nets.tsv $out_dir/route.guide $out_dir/congestion.rpt] {
  file delete $old
}

step "Read the database"
load_stage $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Refuse a database that cannot be routed
set rows [llength [$block getRows]]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$rows == 0 || $unplaced > 0} {
  puts "FAIL: $rows rows and $unplaced unplaced instances, so there is nothing to route"
  exit 1
}

# Route with the flow's settings, ten rounds unless GRT_CONGESTION_ITERATIONS
if {$route} {
  read_sdc $sdc_func

  # Propagate the clocks once a tree is built, as the routing stage does
  # With ideal clocks the same tree routed differently (19,003 against 18,825).
  if {[llength [get_nets -quiet clknet_*]] > 0} {
    puts "clock tree found, clocks propagated"
    set_propagated_clock [all_clocks]
  }

  route_globally $out_dir/congestion.rpt
}

# Refuse a database without a global route
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL: no global route in $db_file (run with ROUTE=1)"
  exit 1
}
if {[catch {write_guides $out_dir/route.guide} message]} {
  puts "FAIL: no route guides in $db_file ($message)"
  exit 1
}

step "Write the grid"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set file [open $out_dir/grid.csv w]
puts $file "axis,index,coordinate_um"
foreach axis {x y} lines [list $grid_x $grid_y] {
  set index 0
  foreach line $lines {
    puts $file "$axis,$index,[expr {$line / $units}]"
    incr index
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file "die,0,[expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
puts $file "core,0,[expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]"
close $file

# Write capacity and usage of every gcell on each signal layer
# The router stores each layer's preferred direction only, with blockages
# and the layer adjustment counted in both capacity and usage.
step "Write capacity and usage"
set file [open $out_dir/gcells.csv w]
puts $file "layer,direction,x,y,capacity,usage"
set columns [llength $grid_x]
set lines [llength $grid_y]
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  set direction [string tolower [$layer getDirection]]
  set capacity_sum 0.0
  set usage_sum 0.0
  set overflow 0.0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $lines} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity == 0 && $usage == 0} continue
      puts $file "$name,$direction,$x,$y,[expr {int($capacity)}],[expr {int($usage)}]"
      set capacity_sum [expr {$capacity_sum + $capacity}]
      set usage_sum [expr {$usage_sum + $usage}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
    }
  }
  puts [format "%-5s %-10s capacity %9.0f usage %9.0f overflow %7.0f" $name $direction $capacity_sum $usage_sum $overflow]
}
close $file

step "Write the instances"
set file [open $out_dir/insts.csv w]
puts $file "name,master,kind,x_um,y_um,x0_um,y0_um,x1_um,y1_um"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER}} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [$master getName] $kind \
    [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}] \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] ","]
}
close $file

# Write each signal net as its driver and loads
# Names hold commas and brackets, so fields are split on tabs.
step "Write the nets"
set file [open $out_dir/nets.tsv w]
puts $file "net\ttype\tdriver\tdriver_pin\tloads"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set driver ""
  set driver_pin ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_pin [[$iterm getMTerm] getName]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts $file "[$net getName]\t$type\t$driver\t$driver_pin\t[join $loads " "]"
}
close $file

puts "PASS: congestion data written to $out_dir"
exit 0
