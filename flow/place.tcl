# Placement

source [file join [file dirname [info script]] setup.tcl]

step "Read the power grid"
load_stage $flow_dir/2_pdn.odb
read_sdc $sdc_func

# Free the test controls while the flow repairs
# scan_en and test_mode then get their buffer trees, and shift paths their
# repair. Timing is reported with functional case analysis restored.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Stitch the strip revision's chains before global placement
# The strip revision keeps the base's chains flop for flop, so their order is
# known before placement. Stitched after it, as the base's are, the chains
# doubled their wire on the strip's placement at 83a4ca1 (1.46 m of scan
# wire against the base's 0.74 m, 2,119 links over 200 um against 844), so the
# placer sees them from the start here.
source [file join [file dirname [info script]] stitch.tcl]
if {$revision ne "htd"} {
  step "Stitch the scan chains in the base's order"
  restitch_scan_chains $netlist_dir/1_scan_plan.txt $base_dir/3_scan_chains.txt $flow_dir/3_scan_chains.txt
}

step "Place globally"
# Place without the pin density inflation
# It adds about 14% to the cell area, which lifts the target density above
# the 60% that the regions may hold.
set placement_options [list -density $place_density -overflow $place_overflow -disable_pin_density_adjust]
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
# Hold the routability mode to the density map's limit
# Left alone, it raised the target from 0.58 to 0.73 to make room for the
# cells that it inflated, and 46 tiles of the density map went over 60%.
if {$place_routability_driven} {
  lappend placement_options -routability_driven -routability_max_density $place_routability_max_density
}
global_placement {*}$placement_options
write_db $flow_dir/3_gplace.odb

# Place the result register at its pins
# Each flop that drives a result port goes against the core's east edge, with
# the port buffers between it and its pin east of it and the gate in front of
# its D input west of it. The pins stand two to a row, and a flop, its buffer
# and its gate take about 17 um of the column's 25, so each flop gets a row of
# its own: the flops keep the pins' order in consecutive rows centred on the
# pins, at most 44 um above or below their pin. Two flops to a row, with
# their cells, took 33 um, and legalization left up to six flops more than
# 40 um from the edge. The column is laid out before the chains are stitched
# and again once the ports are buffered. Bits that are tied off are skipped.
proc place_result_column {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set columns {}
  foreach bterm [$block getBTerms] {
    if {![string match res_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set flop [$driver getInst]
    set buffers {}
    while {[regexp {__(buf|clkbuf)_} [[$flop getMaster] getName]]} {
      lappend buffers $flop
      set flop [[[$flop findITerm A] getNet] getFirstOutput]
      set flop [expr {$flop eq "NULL" ? "NULL" : [$flop getInst]}]
    }
    if {$flop ne "NULL" && [string match *__conb* [[$flop getMaster] getName]]} continue
    if {$flop eq "NULL" || ![string match *__sdf* [[$flop getMaster] getName]]} {
      error "result port [$bterm getName] is not driven by a flop"
    }
    set feeders {}
    set feeder [[[$flop findITerm D] getNet] getFirstOutput]
    if {$feeder ne "NULL" && ![[[$feeder getInst] getMaster] isBlock]} {
      lappend feeders [$feeder getInst]
    }
    lappend columns [list [[$bterm getBBox] yMin] $buffers [list $flop] $feeders]
  }
  set columns [lsort -integer -index 0 $columns]
  set sum 0.0
  foreach column $columns {
    set sum [expr {$sum + double([lindex $column 0] - [$core yMin]) / $row_height}]
  }
  set first_row [expr {round($sum / [llength $columns] - [llength $columns] / 2.0)}]
  array set row_x {}
  set moved 0
  foreach kind {1 2 3} {
    set row $first_row
    foreach column $columns {
      incr row
      if {![info exists row_x($row)]} {
        set row_x($row) [$core xMax]
      }
      foreach inst [lindex $column $kind] {
        set row_x($row) [expr {$row_x($row) - [[$inst getMaster] getWidth]}]
        $inst setLocation $row_x($row) [expr {[$core yMin] + $row * $row_height}]
        incr moved
      }
    }
  }
  puts "placed $moved result cells at their pins"
}
step "Place the result register"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
place_result_column

# Stitch the scan chains in placement order
# Chains are stitched once the result register sits at its pins, so that they
# walk the result column in place, and before repair, which then buffers the
# long scan wires.
# The strip revision's chains are stitched before global placement.
if {$revision eq "htd"} {
  step "Stitch the scan chains"
  stitch_scan_chains $netlist_dir/1_scan_plan.txt $flow_dir/3_scan_chains.txt
}

# Build the scan enable tree
# repair_design stalls for over 20 minutes on the 12,900 loads of scan_en, so
# the loads are clustered here in tiles of 100 um under a buf_4 each, and those
# buffers in tiles of 500 um under a buf_8. Repair sizes the rest.
proc cluster_buffers {net_name cell tile} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set size [expr {int($tile * $units)}]
  array set groups {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend groups([expr {$x / $size}],[expr {$y / $size}]) [list $pin $x $y]
  }
  set count 0
  foreach key [lsort [array names groups]] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $groups($key) {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set loads [llength $pins]
    set name ${net_name}_tree${tile}_$count
    insert_buffer -buffer_cell $cell -buffer_name ${name}_buffer -net_name ${name}_net -load_pins $pins \
      -location [list [expr {$sum_x / $loads / $units}] [expr {$sum_y / $loads / $units}]]
    incr count
  }
  return $count
}

step "Build the scan enable tree"
puts "scan_en leaves: [cluster_buffers scan_en sky130_fd_sc_hd__buf_4 100] buffers"
puts "scan_en trunk: [cluster_buffers scan_en sky130_fd_sc_hd__buf_8 500] buffers"

step "Buffer the ports"
buffer_ports -inputs -outputs -buffer_cell $port_buffer
place_result_column

# Drive the SRAM address, mask and select pins at the pins
# Each switching pin gets its own buffer in the channel, 4 um out from the
# macro edge, so that the wire to the pin is a few microns long. The short
# nets are kept from repair, which would otherwise buffer or merge them.
step "Drive the SRAM inputs"
set sram_driver [setting SRAM_DRIVER sky130_fd_sc_hd__buf_8]
set drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  array unset sram_pins
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set sram_pins([get_full_name $pin]) $pin
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr[01]|wmask0|csb[01]|web0)(\[|$)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {[string match *__conb_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set distances [list [expr {$x - [$macro xMin] / $units}] [expr {[$macro xMax] / $units - $x}] \
      [expr {$y - [$macro yMin] / $units}] [expr {[$macro yMax] / $units - $y}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $edge {
      0 { set x [expr {[$macro xMin] / $units - 4.0}] }
      1 { set x [expr {[$macro xMax] / $units + 4.0}] }
      2 { set y [expr {[$macro yMin] / $units - 4.0}] }
      3 { set y [expr {[$macro yMax] / $units + 4.0}] }
    }
    set buffer [insert_buffer -buffer_cell $sram_driver -buffer_name sram_drive -net_name sram_pin \
      -load_pins $sram_pins([$inst getName]/[[$iterm getMTerm] getName]) -location [list $x $y]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    incr drivers
  }
}
puts "SRAM pin drivers: $drivers"

step "Repair slews, loads and ties"
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
estimate_parasitics -placement
repair_design -verbose

step "Legalize"
detailed_placement

# Repair setup at the slow corner
# repair_design leaves weak gates on long wires, which cost the mean tracker
# six nanoseconds at placement. Hold is left to the clock tree stage.
step "Repair setup"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 20
detailed_placement
check_placement -verbose

step "Report timing at the slow corner"
estimate_parasitics -placement
set report $flow_dir/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area

step "Write the placement"
write_db $flow_dir/3_place.odb
write_verilog $flow_dir/3_place.v
