# Routed-database ECO: detailed routing of the repaired placement
#
# Reads 5_eco_placed.odb from flow/eco.tcl, or the retry database that an
# earlier attempt of this stage wrote, routes it in detail to convergence,
# and writes 5_eco.odb with its extraction and timing report. In the ECO's
# second round (ECO_TAG=eco2, flow/eco_procs.tcl) the files are 5_eco2*.
#
# The router starts from the global route's guides (see below for the
# option that keeps the unchanged nets' wires). Where it stops on a pin that
# it finds without access point (DRT-1231) or on a wire that it reads as
# diagonal (DRT-1010), this script mends the database, writes it as
# 5_eco_retry.odb and exits with status 3, and the make rule starts it again
# in a new process, from the mended database. In the sixth run of the ECO
# stage, where the retry was a second call of the router in the same
# process, that call's first pass left 90,022 markers, as many as a route
# from no wires; why was not traced, and a new process avoids the question.
#
# DRT-1231 on a routed net: the router takes a pin's terminal from where
# the net's wire meets it, and needs one of the pin's access points inside
# the same routing window. It computes the access points again on the
# routed database, and they need not be the ones that the wire was drawn
# to: on the converged base route, read back unchanged, it stopped on
# cfg_tgt_thr[92]'s SCE pin, whose net was routed. The net then loses its
# wires (the remedy of the tool's notes on ECOs); a cell whose pin is named
# a second time also gets a site of room on either side.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set placed $flow_dir/5_${eco_tag}_placed.odb
set retry_db $flow_dir/5_${eco_tag}_retry.odb
set retry_log $flow_dir/5_${eco_tag}_retry.txt
set max_attempts 6

# Attempts so far (flow/eco_procs.tcl, route_attempts)
if {[file exists $retry_db] && [file exists $retry_log]} {
  set start $retry_db
} elseif {[setting ECO_ROUTE_RESUME ""] ne ""} {
  file delete -force $retry_db $retry_log
  set start [file normalize $::env(ECO_ROUTE_RESUME)]
} else {
  file delete -force $retry_db $retry_log
  set start $placed
}
lassign [route_attempts $retry_log $max_attempts] attempt history

step "Read the repaired placement ([file tail $start], attempt $attempt)"
load_stage $start
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the unchanged nets' wires, or route every net again
# With ECO_ROUTE_KEEP_WIRES=1 the router keeps the wires of every net that
# the repairs left alone and routes the rest in its first three passes. On
# the base's ECO (7,654 cells added, resized or moved, 13,641 nets without
# wires, seventh run of the stage at 24b7b4d) that left 938,544 markers after
# the first pass, against 78,595 for a route from no wires, with 397,773
# met2 shorts, and the second pass, which keeps those wires too, had taken
# off only 2% of them by its 60%: the changed cells lie all over the die,
# under wires that their pins now need. ECO_ROUTE_KEEP_WIRES=0 takes every
# signal net's wires, and the router starts from the global route's guides,
# as the tool's notes on ECOs also give ("destroying every wire and keeping
# the guides"). Kept wires are the default since the ECO keeps the full bins'
# cells in place (flow/eco.tcl): on c0a6b0e's base, 2,089 changed cells and
# 2,333 nets without wires, the route converged after 28 passes
# (runs/rtl-stop-reset-mends.rst).
# The nets with extension points keep their wires too, as that route did;
# ROUTE_KEEP_EXTENSIONS=0 takes them, as in the route stage's default
# (flow/route.tcl).
if {[setting ECO_ROUTE_KEEP_WIRES 1] || [setting ECO_ROUTE_RESUME ""] ne ""} {
  set extended [expr {[setting ROUTE_KEEP_EXTENSIONS 1] ? {} : [nets_with_extended_points $block]}]
  foreach net $extended {
    odb::dbWire_destroy [$net getWire]
  }
  puts "wire extensions: [llength $extended] nets lose their wires"
} else {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts "every signal net loses its wires: $unwired nets"
}

step "Route in detail"
set report $flow_dir/5_${eco_tag}_drc.rpt

# Write a database after each pass
# With ECO_ROUTE_SNAPSHOTS=1 the router writes drt_iter<pass>.odb into the
# flow folder after every pass (its snapshot debug option), so that a route
# that a stop ends can go on from its last pass, with ECO_ROUTE_RESUME set
# to that database. A resumed route keeps every wire, as above.
if {[setting ECO_ROUTE_SNAPSHOTS 0]} {
  set_debug_level DRT snapshot 1
  cd $flow_dir
}
# Stop after a given number of passes, for studies
# ECO_ROUTE_END_ITER=N ends the router after N passes and takes its database
# on as routed, markers and all, so that a resumed route can be finished and
# read where it stands. Off by default: the stage routes to convergence.
set route_options [list -output_drc $report -verbose 1]
set end_iter [setting ECO_ROUTE_END_ITER 0]
if {$end_iter > 0} {
  lappend route_options -droute_end_iter $end_iter
  puts "ECO_ROUTE_END_ITER=$end_iter: the router stops after $end_iter passes"
}
route_or_mend $route_options $retry_db $retry_log $attempt $history
count_markers $report

step "Check antennas"
check_antennas -report_file $flow_dir/5_${eco_tag}_antenna.rpt

step "Write the repaired database"
global_connect
write_db $flow_dir/5_${eco_tag}.odb

step "Extract the repaired layout"
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_corners after
report_misses after
set report $flow_dir/5_${eco_tag}_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
}
