# Global routing ahead of detailed routing

source [file join [file dirname [info script]] setup.tcl]

step "Read the clock tree"
load_stage $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Stop on SRAM inputs without a gate area
# The kit's own SRAM LEFs have none, and antenna repair would then pass over
# every net into an SRAM.
foreach sram $srams {
  foreach mterm [[[ord::get_db] findMaster $sram] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
      error "$sram/[$mterm getName] has no antenna gate area: rebuild from the scan stage with the SRAM LEF copies"
    }
  }
}

route_globally $flow_dir/5_route_congestion.rpt

# Repair setup on the global route's parasitics
# The placement and tree stages repair on placement estimates, and the global
# route's detours took the base's slack at b966887's flow from 0.000 to
# -2.263 ns (den_raw to the constant tables' register, and the shared
# multiplier of pass control), over the route stage's limit of 5% of the
# period. The repaired cells are legalized and their nets routed again.
# The incremental route starts only for legalization: with it running, the
# repair stayed at its first step for over 12 minutes.
proc repair_setup_at_global_route {args} {
  estimate_parasitics -global_routing
  report_wns -digits 3
  repair_timing -setup -repair_tns 20
  global_route -start_incremental
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  global_route -end_incremental -allow_congestion {*}$args
}
step "Repair setup at global route"
repair_setup_at_global_route

# Protect gates on long nets
# The SRAM inputs count here only through the gate areas of their LEF copies.
step "Repair antennas"
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations [setting ANTENNA_ITERATIONS 2]
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin 30 -allow_congestion
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $diode_cell} {
    incr diodes
  }
}
puts "diodes in the design: $diodes"

# Legalize the diodes and reroute what moved
step "Legalize"
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/5_route_congestion_legal.rpt
check_placement -verbose
puts "global route overflow after legalization: [grid_overflow]"

# Repair the slews and loads that the diodes bring
# The diodes load their nets, and nothing repaired slews after them: on the
# base's converged detailed route 12,535 pins missed the 0.75 ns slew limit
# at the slow corner, the worst on diodes, and the routed ECO's repair_design
# then resized 2,165 cells and added 232 buffers all over the die. The
# repair reads the global route's parasitics, with a margin for the
# detailed route's detours, and its cells are legalized in turn.
# Once parasitics are estimated, every later edit of the database marks its
# nets for a new estimate until a repair command has run, and a repair that
# starts with nets so marked stops (EST-0104, inconsistent parasitics state:
# three runs of this stage stopped so, with the estimate made after the
# setup repair's legalization). So nothing estimates parasitics between the
# setup repair above and this point, where the antenna repair and the
# legalization edit the database.
# In its first run (flow/grt.tcl of this commit on the base's tree of
# 51af4f4, NUM_THREADS=2) the repair found 7,963 slews and 66 loads over
# the limits less the margins, resized 7,576 cells and added 1,234 buffers
# (+1.7% area); after legalization 547 pins were over the slew limit and 3
# over capacitance (15,112 and 57 before), setup at global route went from
# -1.072 to -0.239 ns, and overflow from 842 to 1,048.
step "Repair slews and loads after the diodes"
estimate_parasitics -global_routing
report_wns -digits 3
puts "after antenna repair: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
repair_design -slew_margin [setting GRT_SLEW_MARGIN 20] -cap_margin [setting GRT_CAP_MARGIN 20] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/5_route_congestion_repair.rpt
check_placement -verbose
puts "global route overflow after the repair: [grid_overflow]"

# Spread the full bins ahead of detailed routing (flow/spread.tcl)
# The cells of every 20 um bin filled to SPREAD_FILL or more are padded by a
# site on each side and legalized, so that the legalizer moves some of them
# into the free sites around; SPREAD_FILL=1 leaves the placement alone. The
# database ahead of the step is written for studies of it. In its first run
# (fill 0.85, three rounds, on the base's tree of this flow, NUM_THREADS=8)
# it took the bins at 90% or more from 189 to 51, but moved 19,580 cells by
# up to 82.8 um, and took setup at global route from -0.239 to -1.864 ns and
# the overflow from 1,048 to 4,080. At 90% in two rounds, with setup
# repaired after it, the base's detailed route had 7,701 markers after 10
# passes against 1,686 without it (runs/grt-spread.rst), so it is off by
# default.
step "Write the database ahead of spreading"
write_db $flow_dir/5_1_grt_unspread.odb
source [file join [file dirname [info script]] spread.tcl]
set spread_fill [setting SPREAD_FILL 1]
step "Spread the full bins"
if {$spread_fill < 1.0} {
  global_route -start_incremental
  spread_full_bins $spread_fill [setting SPREAD_BIN 20] [setting SPREAD_PADDING 1] [setting SPREAD_ROUNDS 2]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $flow_dir/5_route_congestion_spread.rpt
  puts "global route overflow after spreading: [grid_overflow]"

  # The estimate is made afresh here, right ahead of the repair (EST-0104 above)
  step "Repair setup after spreading"
  repair_setup_at_global_route -congestion_report_file $flow_dir/5_route_congestion_spread_setup.rpt
  check_placement -verbose
  puts "global route overflow after the setup repair: [grid_overflow]"
  report_bin_fill "after the setup repair" [setting SPREAD_BIN 20]
} else {
  report_bin_fill "not spread" [setting SPREAD_BIN 20]
}

# Fill the rows ahead of detailed routing
# Decap cells placed after routing can land against wires, so every gap is
# filled now. filler_placement ignores the tie cells' padding, and
# check_placement would then fail on it, so the padding is cleared first.
# In the kit's GDS a decap's npc joins the tie cell's lower npc and stays
# 0.335 um from its upper one, over the 0.27 um of npc.2.
step "Insert decap and filler cells"
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose

step "Report timing at global route"
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"

step "Write the global route"
write_db $flow_dir/5_1_grt.odb

