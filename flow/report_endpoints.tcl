# Setup slack of every endpoint below a bound at the slow corner, one line each, for grouping by
# scripts/group_endpoints.py. STAGE names the checkpoint; a stage with a SPEF beside it is timed
# with that, any other with placement estimates.

source [file join [file dirname [info script]] common.tcl]

set stage [setting STAGE]
set ::clock_tree_built [expr {![string match {[1-8]_*} $stage]}]
read_stage $stage
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
set file $reports/${stage}_endpoints.tsv
set channel [open $file w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
    puts $channel [format "%.4f\t%s\t%s" [expr {1e9 * [$path slack]}] \
        [get_full_name [sta::get_property $path startpoint]] [get_full_name [$path pin]]]
    incr count
}
close $channel
puts "$count endpoints below $bound ns in $file"
