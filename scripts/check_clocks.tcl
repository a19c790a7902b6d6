# ---------------------------------------------------------------
# check_clocks.tcl  Skew, insertion delay and clock slew of a layout
# ---------------------------------------------------------------
# One mode and one corner a session: CHECK_MODE and CORNERS. With
# CHECK_SINKS the arrivals come from that table, and no layout is read.

set skew_limit      80.0
set insertion_limit 350.0
set mode   $::env(CHECK_MODE)
set scene  $::env(CORNERS)
set label  "check_clocks $mode $scene"

# ---------------------------------------------------------------
# Arrivals at every sink
# ---------------------------------------------------------------
# A sink is a register's or a macro's clock pin; arrivals are late,
# with the derates of the constraints.
set sinks {}
if {[info exists ::env(CHECK_SINKS)]} {
    set table [open $::env(CHECK_SINKS)]
    gets $table
    while {[gets $table line] >= 0} {
        if {[llength $line] == 3} {
            lappend sinks $line
        }
    }
    close $table
    set slew_limit {}
} else {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CHECK_DESIGN)
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(PBUF_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)

    foreach clock {clk qclk} {
        set pins [all_registers -clock $clock -clock_pins]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -quiet [lmap name {clk wclk rclk} {string cat [$inst getName] / $name}]] {
                if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                    lappend pins $pin
                }
            }
        }
        foreach pin [lsort -unique $pins] {
            lappend sinks [list $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }

    set table [open $::env(PBUF_BUILD)/clock_sinks_${mode}_$scene.tsv w]
    puts $table "clock\tpin\tarrival_ps"
    foreach sink $sinks {
        puts $table [join $sink \t]
    }
    close $table

    # Clock slew is judged only where the constraints limit it
    set slew_limit {}
    set sdc_text [read [set channel [open $::env(PBUF_SDC)]]]
    close $channel
    if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([\d.]+)\s+.*-clock_path} $sdc_text -> value] ||
        [regexp -line {^\s*set_max_transition\s+-clock_path\s+([\d.]+)} $sdc_text -> value]} {
        set slew_limit $value
    }
}

# ---------------------------------------------------------------
# Judge
# ---------------------------------------------------------------
set failed 0
foreach clock {clk qclk} {
    set arrivals {}
    set latest_pin {}
    set earliest_pin {}
    foreach sink $sinks {
        lassign $sink sink_clock pin arrival
        if {$sink_clock ne $clock} continue
        if {![llength $arrivals] || $arrival > [tcl::mathfunc::max {*}$arrivals]} { set latest_pin $pin }
        if {![llength $arrivals] || $arrival < [tcl::mathfunc::min {*}$arrivals]} { set earliest_pin $pin }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        puts "$label FAIL $clock has no sinks"
        set failed 1
        continue
    }
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew     [expr {$latest - $earliest}]
    puts [format "%s %-4s %6d sinks  insertion %6.1f ps  skew %5.1f ps  (earliest %s, latest %s)" \
        $label $clock [llength $arrivals] $latest $skew $earliest_pin $latest_pin]
    if {$skew > $skew_limit} {
        puts [format "%s FAIL %s skew %.1f ps over %.0f ps" $label $clock $skew $skew_limit]
        set failed 1
    }
    if {$latest > $insertion_limit} {
        puts [format "%s FAIL %s insertion %.1f ps over %.0f ps at %s" $label $clock $latest $insertion_limit $latest_pin]
        set failed 1
    }
}

if {$slew_limit eq ""} {
    puts "$label clock slew: the constraints set no clock-path limit, so none is judged"
} else {
    set worst 0.0
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_limit} {
                incr over
            }
        }
    }
    puts [format "%s clock slew worst %.1f ps, %d pins over %s ps" $label $worst $over $slew_limit]
    if {$over} {
        set failed 1
    }
}

puts "$label [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
