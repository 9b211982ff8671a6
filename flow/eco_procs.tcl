# Procedures of the ECO stages
# flow/eco.tcl repairs the routed database and writes 5_eco_placed.odb;
# flow/eco_route.tcl routes it in detail and extracts it.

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
    if {[string match FILLER_* $name]} {
      continue
    }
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

# Give cells room where the router finds a pin without access
# Each cell gets a site of padding on either side and is legalized again,
# and the nets of every cell that moves lose their wires and are routed
# again globally. The decap and filler cells go first and come back last.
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

# Nets with a wire extension next to a turn
# Reading the routed wires, the router took some of them for diagonal
# segments (DRT-1010, 62 nets in the third run of the ECO stage on the
# converged route; the same nets in every run) and stopped. Every net that it
# named in the test run of its retry has a point with a wire extension
# (POINT_EXT) next to a turn, for example a vertical step of one track
# written as its own path with an extension of 0, and the router's reading of
# such a point pairs the begin of one segment with the end of the next. Of
# the converged route's nets, 1,072 have such a point, all 89 named nets among
# them, so every net with one loses its wires and is routed again (961 in the
# run at 0abb8b7, whose router then met no DRT-1010).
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
