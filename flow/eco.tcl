# Routed-database ECO

source [file join [file dirname [info script]] setup.tcl]

step "Read the route"
load_stage $flow_dir/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Extract each corner with the kit's rules
# The repairs below then see the routed wires, as sign-off does, and not the
# estimate that placement and the tree stage used.
proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  foreach corner $::corners {
    extract_parasitics -ext_model_file $::rcx_dir/rules.openrcx.sky130A.$::corner_rc($corner).calibre
    write_spef $::flow_dir/5_eco_${tag}_$corner.spef
    read_spef -corner $corner $::flow_dir/5_eco_${tag}_$corner.spef
  }
}

# Report the misses that the ECO works on
proc report_misses {label} {
  puts "== misses $label"
  report_wns -digits 3
  report_tns -digits 3
  foreach corner $::corners {
    puts "hold at the $corner corner"
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3
  }
  puts "slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_fanout -violators > $::flow_dir/5_eco_${label}_fanout.rpt
}

step "Extract the routed layout"
extract_corners before
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_eco_before_$corner.spef
}
report_misses before

# Estimate the nets that the repair changes
# Without a parasitics source the resizer drops a changed net's extracted
# parasitics and sees no wire at all (EST-0027): in the third run of this
# stage on the converged route, setup repair started from -0.150 ns where the
# extraction had read -1.223 ns. With the placement estimate as the source,
# each changed net gets a Steiner estimate and every other net keeps its
# extracted parasitics.
est::set_parasitics_src placement

# Take out the decap and filler cells
# remove_fillers leaves the decaps, which filler_placement put in as FILLER_
# cells too, and the legalizer then finds no room.
step "Open the route for repair"
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "removed $fillers decap and filler cells"

# Note every cell's master and place
# Only cells that the repair adds, resizes or moves get new wires.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Take the wires of every net on a cell that is new, resized or moved
# against the states noted before. Returns the number of such cells and of
# their nets.
proc unwire_changed_cells {before} {
  set cells 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $cells [dict size $nets]]
}

set before [cell_states]
global_route -start_incremental

# Balance the clock on the extracted route
# See flow/clock_balance.tcl. The window is the 0.4 ns skew budget less
# 0.06 ns for the difference between the placement estimate of the new and
# changed clock nets and their routed extraction; ECO_CLOCK_WINDOW=0 leaves
# the tree as routed.
step "Balance the clock"
source [file join [file dirname [info script]] clock_balance.tcl]
set clock_window [setting ECO_CLOCK_WINDOW 0.34]
if {$clock_window > 0} {
  set in [open $sdc_func]
  set sdc_text [read $in]
  close $in
  if {![regexp {create_clock -name core_clk [^\n]*\[get_ports (\w+)\]} $sdc_text -> clock_port]} {
    error "$sdc_func names no port for core_clk"
  }
  clock_balance $clock_port $clock_window 0.02
}

# Repair slews, loads and fanout first
# The test controls are free here so that shift paths get hold repair, as
# in the tree stage, and setup is repaired last in functional mode.
step "Repair slews, loads and fanout"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -verbose

step "Repair hold"
set hold_margin [setting ECO_HOLD_MARGIN 0.03]
repair_timing -hold -hold_margin $hold_margin -verbose

step "Repair setup"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup_margin [setting ECO_SETUP_MARGIN 0.1]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Legalize the new and resized cells
# The legalizer moves a placed cell only where a new or wider one overlaps
# it. Locking every unchanged cell left 885 cells without a place.
step "Legalize"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Reroute the nets of every changed cell
# Cells that legalization moved are found again, since their pins moved too.
set removed 0
dict for {name inst_state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
lassign [unwire_changed_cells $before] changed touched
puts "ECO cells: $touched nets to reroute, $removed cells removed"

step "Route the changed nets globally"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/5_eco_congestion.rpt

# Repair antennas and legalize the diodes
# The repair routes globally on its own, and without -allow_congestion it
# marks the guides congested, which the detailed router then refuses
# (DRT-0352, in the first run of this stage on a converged route). The nets
# of new diodes and of cells that the legalizer moves for them lose their
# wires, as above, so that no pin is left off its old wire.
# On a routed net the repair reads the detailed wires, and it then wants one
# iteration (GRT-0121). Its jumpers, which rewrite those wires, left 62
# diagonal segments that stopped the detailed router (DRT-1010, second run of
# this stage), so it inserts diodes only.
step "Repair antennas"
set before [cell_states]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -diode_only -allow_congestion
global_route -start_incremental
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
lassign [unwire_changed_cells $before] changed moved_nets
puts "antenna legalization: $moved_nets nets to reroute"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/5_eco_congestion_legal.rpt
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose
write_db $flow_dir/5_eco_placed.odb

# Give pins room where the router finds no access
# In the run of this stage at 0abb8b7 the router stopped at the end of its
# first pass, after 54 minutes, with DRT-1231 on two output pins (a clock
# buffer's and a logic cell's) that had no access point among the cells that
# the repairs and the diodes had moved. The access points are computed here
# first. Each cell with a signal pin that has none gets a site of padding on
# either side and is legalized again, the nets of every cell that moves lose
# their wires and are routed again globally, and the check repeats, at most
# three times. The router's retry below takes what is left.
step "Check pin access"
proc cells_without_access {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        puts "no access point: [$inst getName]/[[$iterm getMTerm] getName]\
          ([[$inst getMaster] getName] at [$inst getLocation])"
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

proc free_pin_access {insts} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [cell_states]
  global_route -start_incremental
  foreach inst $insts {
    dpl::set_padding_inst $inst 1 1
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $insts {
    dpl::set_padding_inst $inst 0 0
  }
  lassign [unwire_changed_cells $before] moved nets
  puts "pin access: [llength $insts] cells padded, $moved cells moved, $nets nets to reroute"
  global_route -end_incremental -allow_congestion
  set_placement_padding -masters $::tie_cell -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
  global_connect
  check_placement -verbose
}

# SRAM pins have no preferred access point in this reading (696 pins of the
# converged route, the SRAMs' among them, with pin_access alone), so only
# standard cells are read. A count above pin_access_limit is taken as the
# check's own misreading and left to the router's retry, rather than padding
# that many cells.
set pin_access_limit 50
for {set round 1} {$round <= 3} {incr round} {
  pin_access
  set blocked [cells_without_access $block]
  puts "pin access, round $round: [llength $blocked] cells with a signal pin without an access point"
  if {![llength $blocked]} break
  if {[llength $blocked] > $pin_access_limit} {
    puts "pin access: more than $pin_access_limit cells, left to the router's retry"
    break
  }
  free_pin_access $blocked
}

# Route in detail to convergence
# Reading the routed wires, the router took some of them for diagonal
# segments (DRT-1010, 62 nets in the third run of this stage on the converged
# route; the same nets in every run) and stopped. Every net that it named in
# the test run of the retry below has a point with a wire extension
# (POINT_EXT) next to a turn, for example a vertical step of one track
# written as its own path with an extension of 0, and the router's reading of
# such a point pairs the begin of one segment with the end of the next. Of
# the converged route's nets, 1,072 have such a point, all 89 named nets among
# them, so every net with one loses its wires and is routed again (961 in the
# run at 0abb8b7, whose router then met no DRT-1010). The retry stays behind
# it: the nets that the router still names lose their wires, cells whose pins
# it finds without access (DRT-1231) get room as above, and it starts again,
# at most five times.
step "Route in detail"
# The decoder's opcodes: 5 is POINT_EXT, 12 is END_DECODE.
proc nets_with_extended_points {block} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      if {$op == 5} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
set extended [nets_with_extended_points $block]
foreach net $extended {
  odb::dbWire_destroy [$net getWire]
}
puts "wire extensions: [llength $extended] nets lose their wires"
proc route_in_detail {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names [dict create]
    set blocked [dict create]
    foreach line [split $text "\n"] {
      if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
        dict set names $name 1
      }
      if {[regexp {DRT-1231\] Pin (.+)/[^/]+ does not have access point} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "detailed routing named cell $name, which is not in the design"
        }
        dict set blocked $name $inst
      }
    }
    if {[dict size $names] == 0 && [dict size $blocked] == 0} {
      error "detailed routing stopped: $message"
    }
    if {[dict size $blocked]} {
      puts "detailed routing stopped on pins without access (attempt $attempt): [dict size $blocked] cells"
      free_pin_access [dict values $blocked]
    }
    set destroyed 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "detailed routing named net $name, which is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    if {[dict size $names]} {
      puts "detailed routing stopped on diagonal wires (attempt $attempt): $destroyed of [dict size $names] named nets lose their wires"
    }
  }
  error "detailed routing stopped five times on diagonal wires or pins without access"
}
route_in_detail $flow_dir/5_eco_drc.rpt
count_markers $flow_dir/5_eco_drc.rpt

step "Check antennas"
check_antennas -report_file $flow_dir/5_eco_antenna.rpt

step "Write the repaired database"
global_connect
write_db $flow_dir/5_eco.odb

step "Extract the repaired layout"
extract_corners after
report_misses after
set report $flow_dir/5_eco_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
}
