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

step "Build the clock trees"
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

# Hang each SRAM clock pin on the leaf that clocks most of its flops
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
  [$inst findITerm clk$port] connect [$block findNet $best]
  puts "[$inst getName]/clk$port on $best ($count($best) of [llength $flops] $kind flops)"
}

step "Legalize the tree"
detailed_placement

# Mean late clock arrival at the slow corner over a list of pins, in ns
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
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
    if {$latest ne ""} {
      set sum [expr {$sum + $latest * 1e9}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0] and the rest"
  }
  return [expr {$sum / $count}]
}

# Sort the core clock's flops into those behind a clock gate and the rest
proc clock_gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *__sdlclkp* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set root_pins {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  if {[clock_gate_above $net]} {
    lappend gated_pins [$inst getName]/CLK
  } else {
    lappend root_pins [$inst getName]/CLK
  }
}

# Trim the delay chain ahead of the register tree
# The tree builder delays the ungated flops to match the clock gates' branches
# but overshoots by about two buffers, so buffers are taken off the head of
# that chain while the ungated flops stay later than the gated ones by more
# than half a buffer.
step "Trim the delay chain ahead of the register tree"
set_propagated_clock [all_clocks]
set register_root [$block findInst clkbuf_regs_0_core_clk]
set chain {}
if {$register_root ne "NULL"} {
  set net [[$register_root findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} break
    set chain [linsert $chain 0 [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }
}
puts "[llength $chain] delay buffers ahead of the register tree"
while {1} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  set root_mean [mean_arrival $root_pins]
  set gated_mean [mean_arrival $gated_pins]
  puts [format "ungated flops %.3f ns, gated flops %.3f ns at slow" $root_mean $gated_mean]
  if {![llength $chain] || $root_mean - $gated_mean < 0.13} break
  set chain [lassign $chain name]
  remove_buffers $name
  puts "removed $name"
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
