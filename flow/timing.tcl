set level $::env(LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SUMMARY
set summary $reports/place_timing.rpt
tee -file $summary -quiet {report_design_area}
tee -file $summary -append -quiet {report_worst_slack -max -digits 1}
tee -file $summary -append -quiet {report_tns -max -digits 1}
tee -file $summary -append -quiet {report_worst_slack -min -digits 1}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $reports/place_cells.rpt -quiet {report_cell_usage}

# WORST PATHS
tee -file $reports/place_paths.rpt -quiet {
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1
}

# TEST CONTROLS
# test_mode and scan_en are free in the flow's SDC, so their paths are timed here and only here.
report_checks -from [get_ports {test_mode scan_en}] -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/place_test.rpt
