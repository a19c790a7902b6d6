# ---------------------------------------------------------------
# check_constraints.tcl  Empty SDC queries and unconstrained ends
# ---------------------------------------------------------------

set mode    $::env(CHECK_MODE)
set build   $::env(PBUF_BUILD)
set empties {}

# Each pattern of a query is tried on its own, so that one dead pattern
# in a list is caught too.
proc checked_query {command arguments} {
    set options  {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [::checked_$command {*}$options $pattern]]} {
                lappend ::empties "$command $options $pattern"
            }
        }
    }
    return [::checked_$command {*}$arguments]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} "checked_query $command \$args"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set failed 0
foreach query $empties {
    puts "check_constraints $mode FAIL matches nothing: $query"
    set failed 1
}

set setup_file $build/check_setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -multiple_clock -loops -generated_clocks > $setup_file
set text [string trim [read [set channel [open $setup_file]]]]
close $channel
if {$text ne ""} {
    foreach line [lrange [split $text \n] 0 19] {
        puts "check_constraints $mode FAIL $line"
    }
    set failed 1
}

if {$failed} {
    exit 1
}
puts "check_constraints $mode PASS"
