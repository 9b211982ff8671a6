# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Read the global route, or a pass's database to go on from
# ROUTE_RESUME names a database that the router wrote after a pass (see
# ROUTE_SNAPSHOTS below); the router keeps its wires and goes on from there.
# Reading wires back, the router can stop on a pin of a routed net that it
# finds without access point (DRT-1231): the base's route of f723cc6, going
# on from its 17th pass, stopped on cfg_tgt_thr[92]'s SCE pin, the pin named
# on the converged route read back (flow/eco_route.tcl). As in the ECO's
# route, the named nets then lose their wires, the database is written as
# 5_route_retry.odb, and the stage exits with status 3, for the caller (make)
# to start it again in a new process, from the retry database.
set retry_db $flow_dir/5_route_retry.odb
set retry_log $flow_dir/5_route_retry.txt
if {[file exists $retry_db] && [file exists $retry_log]} {
  set start $retry_db
} else {
  file delete -force $retry_db $retry_log
  set start [file normalize [setting ROUTE_RESUME $flow_dir/5_1_grt.odb]]
}
lassign [route_attempts $retry_log 6] attempt history
step "Read [file tail $start] (attempt $attempt)"
load_stage $start
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold detailed routing for a clean global route
# A route whose global route overflows, or whose placed timing misses by more
# than 5% of the period, can't converge, so the stage stops here. ROUTE_STUDY=1
# routes it anyway with the router stopped after two passes, for studies.
# The overflow is the router's own, stored in the database's gcell grid. The
# setup slack is the placed one, on placement estimates of the current
# netlist. The global route's estimate, after its setup repair and
# legalization, read -1.072 ns on the base at 51af4f4's flow; the ECO stage
# repairs setup on the extracted routing.
# While the overflow stays open in signoff/pending (groute_overflow, or
# groute_overflow_b for the strip revision) after the attempts that its
# records give, the router runs to convergence on it, and the pending row
# names the figure.
step "Check the global route"
set overflow [grid_overflow]
estimate_parasitics -placement
set setup_wns [sta::worst_slack_cmd max]
set setup_limit [expr {-0.05 * [[sta::find_clock core_clk] period]}]
puts [format "global route overflow %d, setup WNS %.3f ns against %.3f ns" $overflow \
  [expr {$setup_wns * 1e9}] [expr {$setup_limit * 1e9}]]
set overflow_key [expr {$revision eq "htd" ? "groute_overflow" : "groute_overflow_b"}]
set overflow_open ""
set in [open $root/signoff/pending]
while {[gets $in line] >= 0} {
  regexp "^$overflow_key\\s+(.*)\$" $line -> overflow_open
}
close $in
set route_study [setting ROUTE_STUDY 0]
if {$setup_wns < $setup_limit || ($overflow > 0 && $overflow_open eq "")} {
  if {!$route_study} {
    error "detailed routing needs a global route without overflow and setup within 5% of the period"
  }
  puts "ROUTE_STUDY=1: routing anyway, with the router stopped after two passes"
} elseif {$overflow > 0} {
  puts "global route overflow open in signoff/pending ($overflow_key): routing to convergence"
}

# Route in detail
# The router runs to convergence. Only a study stops it after two passes.
step "Route in detail"
set route_options [list -output_drc $flow_dir/5_route_drc.rpt -verbose 1]
if {$route_study} {
  lappend route_options -droute_end_iter 1
}
# With ROUTE_DRC_STEP=N the router also writes its markers every N passes
# (5_route_drc.rpt-<pass>.rpt), to find where a last marker stands while
# the route goes on.
if {[setting ROUTE_DRC_STEP 0] > 0} {
  lappend route_options -drc_report_iter_step [setting ROUTE_DRC_STEP 0]
}

# Write a database after each pass
# With ROUTE_SNAPSHOTS=1 the router writes drt_iter<pass>.odb into the flow
# folder after every pass (its snapshot debug option), since a stop ends a
# route of several hours without a database.
if {[setting ROUTE_SNAPSHOTS 0]} {
  set_debug_level DRT snapshot 1
  cd $flow_dir
}
# Wires that the router read as diagonal (DRT-1010) on the ECO's routes
# were on nets with a wire extension next to a turn (flow/eco_procs.tcl);
# going on from a pass's database, such nets lose their wires first.
# ROUTE_KEEP_EXTENSIONS=1 keeps them: the router then goes on from the
# pass's markers, and a net that it reads as diagonal loses its wire through
# the retry below. Why: the ECO's route of the base, going on from its 16th
# pass, read back in a one-pass run that kept every wire, gave 486 markers
# against the 487 that the pass wrote, and no DRT-1010, where taking the
# 1,338 such nets' wires put it back to 4,124 (runs/eco-stage.rst).
if {$start ne [file normalize $flow_dir/5_1_grt.odb] && ![setting ROUTE_KEEP_EXTENSIONS 0]} {
  set extended [nets_with_extended_points [ord::get_db_block]]
  foreach net $extended {
    odb::dbWire_destroy [$net getWire]
  }
  puts "wire extensions: [llength $extended] nets lose their wires"
}
route_or_mend $route_options $retry_db $retry_log $attempt $history

count_markers $flow_dir/5_route_drc.rpt

step "Check antennas"
check_antennas -report_file $flow_dir/5_route_antenna.rpt

step "Write the routed database"
global_connect
write_db $flow_dir/5_route.odb

step "Report timing at the slow and fast corners"
estimate_parasitics -global_routing
set report $flow_dir/5_route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area
