# Extraction and final timing of the routed level at the slow and fast corners

set stage_input 6_eco
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/corner_report.tcl

# The kit has one set of extraction rules, so both corners' files hold the
# same parasitics, and only the libraries differ between the corners.
set spef_dir $build_dir/spef
file mkdir $spef_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach load_corner $load_corners {
    write_spef $spef_dir/${design}_$load_corner.spef
}
foreach load_corner $load_corners {
    read_spef -corner $load_corner $spef_dir/${design}_$load_corner.spef
}

report_corners 7_final
report_clock_min_period > $build_dir/reports/7_final_min_period.txt
