# Global routing

source [file join [file dirname [info script]] setup.tcl]

step "Read the placement"
load_stage $flow_dir/3_place.odb
read_sdc $sdc_func

route_globally $flow_dir/3_groute_congestion.rpt

step "Report timing at the slow corner"
estimate_parasitics -global_routing
set report $flow_dir/3_groute_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

step "Write the global route"
write_guides $flow_dir/3_groute.guide
write_db $flow_dir/3_groute.odb
