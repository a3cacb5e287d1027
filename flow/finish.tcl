# Finish: final database and the hand-off views. With PNR_VIEW_CORNER set, the timing view of
# that corner alone, in a session of its own, so that no other corner's delays leak into it.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set top [setting DESIGN_TOP]

if {[info exists ::env(PNR_VIEW_CORNER)] && $::env(PNR_VIEW_CORNER) ne ""} {
    set corner $::env(PNR_VIEW_CORNER)
    foreach liberty [setting PNR_VIEW_LIBS] {
        read_liberty $liberty
    }
    read_db $results/final.odb
    read_sdc $results/final_model.sdc
    set_propagated_clock [all_clocks]
    read_spef $results/final.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $results/final_$corner.lib
    exit
}

read_stage 13_eco

# Database and layout
write_db $results/final.odb
write_def $results/final.def

# Netlist, without the fill cells, which have no pins
write_verilog -remove_cells [setting PNR_FILL_CELLS] $results/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PNR_RCX_RULES]
write_spef $results/final.spef

# Constraints as timed here, clocks propagated and port budgets against the tree
write_sdc $results/final.sdc

# The timing views are made from the functional constraints without the driving cells, which
# name the slow library and would put its port buffer into every arc of every corner.
set source [open [setting PNR_REPORT_SDC] r]
set text [read $source]
close $source
set shared [file join [file dirname [setting PNR_REPORT_SDC]] meerkat_trr.sdc]
set channel [open $shared r]
set shared_text {}
foreach line [split [read $channel] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        lappend shared_text $line
    }
}
close $channel
set model [open $results/final_model.sdc w]
foreach line [split $text "\n"] {
    if {[string match "source *meerkat_trr.sdc*" $line]} {
        puts $model [join $shared_text "\n"]
    } else {
        puts $model $line
    }
}
close $model

# Abstract
write_abstract_lef -bloat_occupied_layers $results/final.lef

report_area $reports/final_area.rpt
set area [open $reports/final_area.rpt r]
write_status final [join [split [string trim [read $area]] "\n"] " "]
close $area
