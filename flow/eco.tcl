# Routed-database ECO: the repairs
# Extracts the route, repairs the clock, slews, loads, fanout, hold and setup
# on it, and antennas, and writes 5_eco_placed.odb with the wires of every
# changed net taken out. flow/eco_route.tcl routes that in detail.
#
# The second round (ECO_TAG=eco2, flow/eco_procs.tcl) reads the first
# round's layout after make eco-clock, 5_eco_clock.odb, and writes
# 5_eco2_placed.odb. The first round's repairs work on its extraction of the
# route stage's wires, and its own route draws new wires for every changed
# net; on the base of c0a6b0e that route and eco-clock left 28 antenna nets,
# 360 pins over slew, 31 setup and 20 hold endpoints in the sign-off run
# (runs/rtl-stop-reset-mends.rst). The second round repairs them on the
# extraction of those wires, with the same steps.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set eco_input [expr {$eco_tag eq "eco" ? "5_route.odb" : "5_eco_clock.odb"}]
step "Read the route ($eco_input, round $eco_tag)"
load_stage $flow_dir/$eco_input
set block [ord::get_db_block]
set ::clock_tree_built 1

# Copy the route's wires (flow/eco_procs.tcl, save_wires): the extraction
# and the antenna repair rewrite them, and the nets that the repairs leave
# alone get their copies back at the end, for the router to keep.
step "Copy the route's wires"
set saved_wires [save_wires]
puts "copied the wires of [dict size $saved_wires] nets"

step "Extract the routed layout"
extract_corners before
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_${eco_tag}_before_$corner.spef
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
set routed_states [cell_states]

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
  # The balance times the tree on estimates; the extraction is read again
  # after it, and the nets that it changed are estimated over that.
  set clock_top_margin [setting ECO_CLOCK_TOP_MARGIN 0.02]
  clock_balance $clock_port $clock_window $clock_top_margin {
    foreach corner $::corners {
      read_spef -corner $corner $::flow_dir/5_${::eco_tag}_before_$corner.spef
    }
  }
}

# Keep the fullest areas in place
# In the band's west end the route's last shorts sat where cells take 98%
# of the area: the ECO resized 9 cells there and the legalizer moved 34
# unchanged ones to make room, and their nets found no track again
# (runs/eco-stage.rst). With ECO_FULL_FILL=<fraction> the cells of every
# bin of ECO_FULL_BIN um filled to that fraction or more stay where they are
# through both legalizations, so that a new or resized cell there moves out
# instead. Marking them do-not-touch as well stopped hold repair, which
# buffers at a driver pin (RSZ-3009). The clock balance runs ahead of this,
# and its new buffers stay free. The defaults, 0.9 in 10 um bins, are the
# settings with which the kept-wire ECO route of c0a6b0e's base converged
# (runs/rtl-stop-reset-mends.rst); ECO_FULL_FILL=0 turns it off.
set kept_cells {}
set full_fill [setting ECO_FULL_FILL 0.9]
if {$full_fill > 0} {
  foreach inst [cells_in_full_bins $full_fill [setting ECO_FULL_BIN 10]] {
    if {[dict exists $routed_states [$inst getName]]} {
      lappend kept_cells $inst
    }
  }
  puts "kept in place: [llength $kept_cells] cells"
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
set_kept_status $kept_cells LOCKED $routed_states
detailed_placement
set_kept_status $kept_cells PLACED $routed_states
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
  -congestion_report_file $flow_dir/5_${eco_tag}_congestion.rpt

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

# Repair the slews and loads that the diodes add
# The repairs above run ahead of the diodes, and nothing repaired the slews
# that the diodes bring. Sign-off on the layout of this stage at 774d3c3
# (its route stopped at 435 router markers) found 505 pins over the slew
# limit at the slow corner, on 184 nets; 20 of those nets carry diodes
# (144 of the pins are diodes), 8 of them diodes that this repair added
# (runs/eco-stage.rst). So repair_design runs again with the diodes in
# place, as the global route stage does since f723cc6, and the counts
# before and after it are written. ECO_SLEW_MARGIN and ECO_CAP_MARGIN
# (percent) give it a margin, 0 by default. On the base's route of f723cc6
# (ECO stage of 774d3c3 with this step, 4 threads) the flow's extraction
# counted 96 pins over slew after the diodes; without a margin the repair
# found 21 slew violations and changed no cell (96 after it), and with a
# margin of 20% it found 1,571, resized 1,356 cells and added 130 buffers,
# and the legalization after it left 11,582 nets to route again, against
# 517 without the step. So on that route this step repairs nothing at its
# default; why the 21 stay was not traced.
step "Repair slews and loads after the diodes"
puts "after the diodes: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
repair_design -slew_margin [setting ECO_SLEW_MARGIN 0] -cap_margin [setting ECO_CAP_MARGIN 0] -verbose
puts "after the repair: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
set_placement_padding -masters $tie_cell -left 1 -right 1
set_kept_status $kept_cells LOCKED $routed_states
detailed_placement
set_kept_status $kept_cells PLACED $routed_states
lassign [unwire_changed_cells $before] changed moved_nets
puts "antenna legalization: $moved_nets nets to reroute"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/5_${eco_tag}_congestion_legal.rpt
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose

# Take out the wires that reappear on changed nets
# Between the unwiring above and this point, wires that are not the route's
# reappear on the unwired nets: the placed database of the sixth run
# of this stage had wires on 11,958 nets of changed cells (the one compared
# with the route, _000009_, ran up to met3 where the route had it on met1 and
# met2). The global route's incremental end and the antenna repair, which
# checks nets on their wires, are the steps in between that write wires;
# which one drew them was not traced. The detailed router took them for routing
# to keep: it routes only unwired nets in its first passes, and counted
# 1,683,634 markers 60% into its first pass and named pins without access
# that it reached through them. Every net on a cell that the ECO added,
# resized or moved loses its wires here, against the cell states of the
# route.
lassign [unwire_changed_cells $routed_states] changed unwired changed_nets
puts "ahead of detailed routing: $changed cells added, resized or moved, $unwired nets without wires"
lassign [restore_wires $saved_wires $changed_nets] restored dropped
puts "the route's own wires back on $restored nets, $dropped copies dropped"
write_db $flow_dir/5_${eco_tag}_placed.odb
