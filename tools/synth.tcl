# gatesyn script for both kits; tools.mk passes every setting in the environment

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

set_thread_count [setting THREADS]

# Libraries: the cells' slow view first, since it sets the units, and the macros' views last
foreach liberty [setting SYNTH_LIBS] {
    read_liberty $liberty
}
set_dont_use -quiet [setting SYNTH_DONT_USE]

# The clock-gate wrapper instantiates the kit's gate, which its Liberty bars from inference
unset_dont_use [setting SYNTH_CLOCK_GATE]

# Wires from the technology LEF, in place of the Liberty wire-load model
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library [setting SYNTH_CELL_LEF]

# Paths between registers are built 10% long: the 5% of the sign-off derate, and 5% for what
# placement and the clock tree lose beyond the estimate.
set_layout_estimate -figures {derate 0.10}

set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer [lindex [setting SYNTH_PORT_BUFFER] 0]

# Registers keep their names and polarity, so that sign-off and the equivalence check can pair
# them with the RTL. Both settings must come before the design is linked.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs [setting SYNTH_RESETS]

# RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters [setting SYNTH_FILES]

# Constraints of the functional mode
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Clock gates in place of register enables, where SYNTH_CLOCK_GATING names the options
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
    set_clock_gating -cells [setting SYNTH_CLOCK_GATE] {*}$::env(SYNTH_CLOCK_GATING)
}

# Build, with the stages and hints that the equivalence check reads
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -group_path_count 10 > $out_dir/paths.rpt
report_check_types -max_fanout > $out_dir/limits.rpt
report_memories > $out_dir/memories.rpt

write_netlist [setting SYNTH_NETLIST]
