# Top global route

source flow/common/open.tcl
set out [stage_dir grt]
read_corner slow
read_stage place
set_layers
read_constraints [dict get $sdc_files func]

# Route the whole top
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# Report functional timing on the routed estimates
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out/paths.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/endpoints.rpt
set handle [open $out/grt.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    puts $handle [format "Worst slack to %-8s %8.1f ps at %s" [get_name [get_property $path endpoint_clock]] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $handle [format "Worst slack          %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "Total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts [exec cat $out/grt.rpt]
write_stage grt
