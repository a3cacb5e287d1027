# Worst paths of one mode at one corner, on the parasitics and Liberty of a sign-off timing run.
# Writes the worst max-delay path to each of the WORST_PATHS_COUNT worst endpoints, clock paths
# expanded and every pin listed, so that cell and wire delay and the clock skew can be read off,
# and the worst max-delay path through the data outputs of each SRAM macro.
# Exits 1 when an input is missing or no path is timed.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set mode [setting WORST_PATHS_MODE]
set corner [setting WORST_PATHS_CORNER]
set out [setting WORST_PATHS_OUT]
set count [setting WORST_PATHS_COUNT]

foreach liberty [setting WORST_PATHS_LIBS] {
    read_liberty $liberty
}
read_db [setting WORST_PATHS_ODB]
read_spef [setting WORST_PATHS_SPEF]
set ::clock_tree_built 1
read_sdc [setting WORST_PATHS_SDC]
set_propagated_clock [all_clocks]

# Endpoints, worst first
set ends [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
              -unique_paths_to_endpoint -sort_by_slack]
if {[llength $ends] == 0} {
    puts "FAIL worst_paths $mode $corner: no timed path"
    exit 1
}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4 \
    > $out/${mode}_${corner}_setup.rpt

# Each macro's read: the worst path through its data outputs
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
    puts "FAIL worst_paths $mode $corner: no SRAM macro"
    exit 1
}
set macro_report $out/${mode}_${corner}_macros.rpt
close [open $macro_report w]
foreach macro $macros {
    set name [get_full_name $macro]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set paths [sta::find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL worst_paths $mode $corner: no path through the outputs of $name"
        exit 1
    }
    report_checks -path_delay max -through $outputs -format full_clock_expanded -fields {input_pins fanout cap slew} \
        -digits 4 >> $macro_report
}
# Named endpoints, for comparing one path across layouts (WORST_PATHS_TO, optional)
if {[info exists ::env(WORST_PATHS_TO)] && $::env(WORST_PATHS_TO) ne ""} {
    set named_report $out/${mode}_${corner}_named.rpt
    close [open $named_report w]
    foreach name $::env(WORST_PATHS_TO) {
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            puts "FAIL worst_paths $mode $corner: no pin $name"
            exit 1
        }
        report_checks -path_delay max -to $pins -format full_clock_expanded -fields {input_pins fanout cap slew} \
            -digits 4 >> $named_report
    }
}
puts "worst_paths $mode $corner: [llength $ends] endpoints written"
