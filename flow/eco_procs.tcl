# Procedures of the ECO stages and of detailed routing
# flow/eco.tcl repairs the routed database and writes 5_eco_placed.odb;
# flow/eco_route.tcl routes it in detail and extracts it. flow/route.tcl
# uses the routing procedures at the end.

# The ECO's round
# The ECO runs in two rounds. The first (ECO_TAG=eco) repairs the route
# stage's database; the second (ECO_TAG=eco2) repairs the first round's
# layout after make eco-clock, on the extraction of the wires that the first
# round's route drew. Each round's files are named 5_<tag>*, and each
# round's eco-clock stage writes 5_<tag>_clock.odb.
set eco_tag [setting ECO_TAG eco]
if {$eco_tag ni {eco eco2}} {
  error "ECO_TAG is eco or eco2, not $eco_tag"
}

# Extract each corner with the kit's rules
# The repairs below then see the routed wires, as sign-off does, and not the
# estimate that placement and the tree stage used.
proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  foreach corner $::corners {
    extract_parasitics -ext_model_file $::rcx_dir/rules.openrcx.sky130A.$::corner_rc($corner).calibre
    write_spef $::flow_dir/5_${::eco_tag}_${tag}_$corner.spef
    read_spef -corner $corner $::flow_dir/5_${::eco_tag}_${tag}_$corner.spef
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
  report_check_types -max_fanout -violators > $::flow_dir/5_${::eco_tag}_${label}_fanout.rpt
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
# against the states noted before. Returns the number of such cells, the
# number of their nets and the nets' names.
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
  return [list $cells [dict size $nets] [dict keys $nets]]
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

# Attempts of a detailed route that mends and retries
# Reads the retry log (one line an attempt: its number, what the router
# named, the name) and returns the next attempt's number and the lines;
# stops the flow after max_attempts.
proc route_attempts {retry_log max_attempts} {
  set history {}
  if {[file exists $retry_log]} {
    set in [open $retry_log]
    set history [split [string trim [read $in]] "\n"]
    close $in
  }
  set attempt 1
  foreach line $history {
    set attempt [expr {max($attempt, [lindex $line 0] + 1)}]
  }
  if {$attempt > $max_attempts} {
    error "detailed routing stopped $max_attempts times on pins without access or diagonal wires"
  }
  return [list $attempt $history]
}

# Route in detail, or mend the database where the router stops
# Where the router stops on a pin that it finds without access point
# (DRT-1231) or on a wire that it reads as diagonal (DRT-1010), the named
# nets lose their wires, a cell whose pin is named a second time gets a site
# of room on either side, the database is written as retry_db, the names are
# added to retry_log, and the process exits with status 3, for the caller to
# start the stage again in a new process (see flow/eco_route.tcl for why a
# new process). Any other stop is an error.
proc route_or_mend {route_options retry_db retry_log attempt history} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_options} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set nets [dict create]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
      dict set nets $name diagonal
    }
    if {[regexp {DRT-1231\] Pin (.+)/([^/]+) does not have access point} $line -> inst_name pin_name]} {
      lappend pins [list $inst_name $pin_name]
    }
  }
  if {[dict size $nets] == 0 && [llength $pins] == 0} {
    error "detailed routing stopped: $message"
  }
  set out [open $retry_log a]
  set pad {}
  foreach pair [lsort -unique $pins] {
    lassign $pair inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "detailed routing named cell $inst_name, which is not in the design"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed routing named pin $inst_name/$pin_name, which has no net"
    }
    dict set nets [[$iterm getNet] getName] access
    foreach line $history {
      if {[lindex $line 1] eq "pin" && [lindex $line 2] eq "$inst_name/$pin_name"} {
        lappend pad $inst
        break
      }
    }
    puts $out [list $attempt pin "$inst_name/$pin_name"]
  }
  dict for {name kind} $nets {
    if {$kind eq "diagonal"} {
      puts $out [list $attempt net $name]
    }
  }
  close $out
  set destroyed 0
  dict for {name kind} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "detailed routing named net $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "detailed routing stopped (attempt $attempt): [llength [lsort -unique $pins]] pins without\
    access, [dict size $nets] nets named, $destroyed lose their wires"
  if {[llength $pad]} {
    free_pin_access [lsort -unique $pad]
  }
  write_db $retry_db
  exit 3
}

# Keep the route's own wires through the repairs
# Extraction orders every net's wire into a tree and drops the router's
# patches (flow/finish.tcl writes its database ahead of it for that reason),
# and the antenna repair takes and writes back the wires of the nets that it
# checks in the same ordered form. In the ECO probe on the base's route of
# f723cc6 every sampled wire that the repairs left in place had been
# rewritten so, and a route that kept them counted 1,200,929 markers after
# its first pass (runs/eco-stage.rst). save_wires copies each signal net's
# wire into a wire of no net, which neither step sees, with the net's pins.
# restore_wires gives its copy back to every net that is not named in
# changed and still has the same pins, whether the repairs left it a wire or
# not, and drops the other copies with the nets' wires. A net whose pins
# changed on a cell that kept its master and place, as in the setup repair's
# pin swaps, thus loses its wire too: the probe's route had kept net1504's
# rewritten wire to pin B of the nand3_4 _215571_, where the repair had moved
# it to pin C, and the router stopped in its fourth pass (DRT-0206).
# Returns the counts.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc save_wires {} {
  set block [ord::get_db_block]
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set saved [$net getName] [list $copy [net_pins $net]]
  }
  return $saved
}

proc restore_wires {saved changed} {
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }
  set restored 0
  set dropped 0
  dict for {name entry} $saved {
    lassign $entry copy pins
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $skip $name] && [net_pins $net] eq $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $copy attach $net
      incr restored
    } else {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbWire_destroy $copy
      incr dropped
    }
  }
  return [list $restored $dropped]
}

# Cells in the fullest bins of the die
# Returns the cells other than fill, decap and taps whose centres lie in a
# square bin of the given size (um) that cells fill to the given fraction or
# more, counting each cell in the bin of its centre.
proc cells_in_full_bins {fill bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {$bin * $dbu}]
  set area [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {fill|decap|tap} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {int(([$box xMin] + [$box xMax]) / 2 / $size)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $size)}]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
    dict lappend members $key $inst
  }
  set cells {}
  set bins 0
  dict for {key used} $area {
    if {$used >= $fill * $size * $size} {
      lappend cells {*}[dict get $members $key]
      incr bins
    }
  }
  puts "full bins: $bins of [dict size $area] bins of $bin um at [expr {100 * $fill}]% or more, [llength $cells] cells"
  return $cells
}

# Lock or free the kept cells around a legalization
# A kept cell that a repair resized is left free, so that it can move out.
proc set_kept_status {cells status states} {
  foreach inst $cells {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$status eq "LOCKED" && [dict get $states [$inst getName]] ne $now} {
      continue
    }
    $inst setPlacementStatus $status
  }
}
