# Clock pins of every SRAM macro on one early net of clk; exits 1 on any miss

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port behind a net, back through buffers and inverters
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc check_macro {inst} {
    set name [string map {\\ ""} [$inst getName]]
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [string match *_CLK [$mterm getName]]} {
            lappend pins [$inst getITerm $mterm]
        }
    }
    if {[llength $pins] == 0} {
        return "FAIL macro_clocks $name: its master has no clock pin"
    }

    # Nets on the clock pins
    set nets {}
    set listing {}
    set unconnected 0
    foreach iterm $pins {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend listing "$pin unconnected"
            incr unconnected
            continue
        }
        lappend listing "$pin [$net getName]"
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    set listing [join $listing ", "]
    if {$unconnected > 0} {
        return "FAIL macro_clocks $name: unconnected clock pins ($listing)"
    }
    if {[llength $nets] > 1} {
        return "FAIL macro_clocks $name: clock pins on [llength $nets] nets ($listing)"
    }

    # The early net belongs to this macro alone: one buffer output from clk's tree and no other
    # sink. A tree net of the flops or a tie fails here.
    set net [lindex $nets 0]
    set driver [driver_of $net]
    set others 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && $iterm ni $pins} {
            incr others
        }
    }
    if {[llength [$net getBTerms]] > 0 || $driver eq ""} {
        return "FAIL macro_clocks $name: [$net getName] has no cell driving it ($listing)"
    }
    if {$others > 0} {
        return "FAIL macro_clocks $name: [$net getName] has $others other sinks, so it is a tree net and not the macro's early net ($listing)"
    }
    set root [source_port $net]
    if {$root ne "clk"} {
        set from [expr {$root eq "" ? "no port" : "port $root"}]
        return "FAIL macro_clocks $name: [$net getName] is driven by [[$driver getInst] getName] from $from, not from clk"
    }
    return "PASS macro_clocks $name: [llength $pins] clock pins on [$net getName], driven by [[$driver getInst] getName] from clk"
}

set expected [setting MACRO_CLOCK_COUNT]
if {[catch {
    read_lef [setting PNR_TECH_LEF]
    foreach lef [setting PNR_LEFS] {
        read_lef $lef
    }
    read_def [setting MACRO_CLOCK_DEF]
} message]} {
    puts "FAIL run: the layout could not be read: $message"
    exit 1
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set line [check_macro $inst]
    puts $line
    if {[string match FAIL* $line]} {
        incr failures
    }
}
if {[llength $macros] != $expected} {
    puts "FAIL macro_count: [llength $macros] macros, $expected expected"
    incr failures
}

if {$failures > 0} {
    puts "check_macro_clocks: $failures checks failed"
    exit 1
}
puts "check_macro_clocks: all $expected macros have their clock pins on one early net"
