# Final views

source [file join [file dirname [info script]] setup.tcl]

# The ECO's second round, after its eco-clock stage (flow/eco.tcl)
step "Read the repaired route"
load_stage $flow_dir/5_eco2_clock.odb
global_connect

# Write the database, DEF and netlist
# These go out ahead of extraction, which drops the router's patches.
step "Write the database, DEF and netlist"
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/6_final.v

# Extract each corner with the kit's rules
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  step "Extract the $corner corner"
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$corner_rc($corner).calibre
  write_spef $flow_dir/6_final_$corner.spef
  read_spef -corner $corner $flow_dir/6_final_$corner.spef
}

# Read the SDC on the extracted layout
# The port budgets take their reference pins from the clock arrivals, so the
# parasitics come first. The SDC's loads then need the SPEF read once more.
step "Read the functional SDC"
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $flow_dir/6_final_func.sdc
foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_final_$corner.spef
}

step "Report timing of the extracted layout"
set report $flow_dir/6_final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Write the shift SDC over the functional one
# shift.sdc sets every constraint of func.sdc again. On the placed design,
# read over func.sdc, it wrote the same file as when read alone.
step "Write the shift SDC"
read_sdc $sdc_shift
write_sdc -no_timestamp $flow_dir/6_final_shift.sdc

# Make the KLayout technology for this DEF
# Its LEF paths are made absolute, since KLayout counts relative ones from
# the DEF's folder and otherwise drops every via with no more than a warning.
step "Stream the GDS"
set in [open $platform_dir/sky130hd.lyt]
set technology [read $in]
close $in
set lef_entries ""
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology] != 1} {
  error "no lef-files entry in $platform_dir/sky130hd.lyt"
}
set lyt $flow_dir/6_final.lyt
set out [open $lyt w]
puts -nonewline $out $technology
close $out

# Merge the cell and SRAM layouts into the routed DEF
# Only the SRAMs in use are read: KLayout adds same-named cells together.
set gds_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach sram $srams {
  lappend gds_files $sram_dir/gds/$sram.gds
}
set gds_log $flow_dir/6_final_gds.log
exec klayout -zz -rd design_name=$top -rd in_def=$flow_dir/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd tech_file=$lyt -rd out_file=$flow_dir/6_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_log

# Stop on a via or macro that KLayout could not resolve
set in [open $gds_log]
set log [read $in]
close $in
set problems [regexp -all -inline -line {^.*(?:[Ww]arning|ERROR).*$} $log]
if {[llength $problems]} {
  puts [join [lrange $problems 0 19] \n]
  error "[llength $problems] warnings or errors in $gds_log"
}
puts "wrote $flow_dir/6_final.gds, [file size $flow_dir/6_final.gds] bytes"
