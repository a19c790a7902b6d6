# ---------------------------------------------------------------
# check_models.tcl  Port slacks of the flat block or its model
# ---------------------------------------------------------------
# CHECK_KIND flat times the final netlist with its SPEF. CHECK_KIND
# model times CHECK_WRAPPER, whose only cell is the model CHECK_MODEL.
# One mode (CHECK_MODE) and one corner (CORNERS) a session; the table
# goes to CHECK_OUT.

set kind  $::env(CHECK_KIND)
set mode  $::env(CHECK_MODE)
set scene $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ---------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------
# Both read the same constraints, driving cells and derates included.
# The flat block takes its parasitics before the constraints, as in
# sign-off, so that the budgets' reference register is chosen on
# extracted wires. The SPEF is read again after set_load.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$kind eq "flat"} {
    read_verilog $::env(PBUF_BUILD)/final.v
    link_design pbuf
    read_spef $::env(PBUF_BUILD)/views/pbuf.spef
    read_sdc $::env(PBUF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PBUF_BUILD)/views/pbuf.spef
    set prefix ""
} elseif {$kind eq "model"} {
    read_liberty -corner $scene $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_WRAPPER)
    link_design pbuf_wrapper
    read_sdc $::env(PBUF_SDC)
    set_propagated_clock [all_clocks]
    set prefix u_model/
} else {
    error "check_models: unknown kind $kind"
}

set ports {}
set lacking {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {$prefix ne "" && ![llength [get_pins -quiet $prefix[get_full_name $port]]]} {
        lappend lacking [get_full_name $port]
    }
    if {[llength [get_property $port clocks]] == 0} {
        lappend ports $port
    }
}
if {[llength $lacking]} {
    error "check_models: the model has no pin [join $lacking {, }]"
}

# The clock of the worst path through a port, or none
proc port_clock {port direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
        set property startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
        set property endpoint_clock
    }
    if {![llength $paths]} {
        return -
    }
    return [get_name [get_property [lindex $paths 0] $property]]
}

proc port_slacks {port} {
    list [get_property $port slack_max] [get_property $port slack_min]
}

set table [open $::env(CHECK_OUT).new w]
puts $table "# check_models $kind $mode $scene"

# ---------------------------------------------------------------
# Budget reference of the flat block
# ---------------------------------------------------------------
# The budgets count from a register near the mean clock arrival. Its
# early and late arrivals are recorded, since the model's wrapper has
# no such register and counts from the clock port.
if {$kind eq "flat"} {
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "check_models: no reference register for [get_name $clock]"
        }
        set pin [lindex $words $at+1]
        puts $table [join [list reference [get_name $clock] [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
}

# ---------------------------------------------------------------
# Slacks by port
# ---------------------------------------------------------------
# The flat block's figures are taken with and without the removal of
# clock reconvergence pessimism. The reference register shares the
# clock tree with the registers at the outputs, and that credit cannot
# show in a model, so the comparison takes the figures without it.
set figures {}
foreach port $ports {
    set direction [get_property $port direction]
    dict set figures [get_full_name $port] [list $direction \
        [port_clock $port $direction max] {*}[port_slacks $port]]
}
if {$kind eq "flat"} {
    set sta_crpr_enabled 0
    foreach port $ports {
        dict lappend figures [get_full_name $port] {*}[port_slacks $port]
    }
}

# ---------------------------------------------------------------
# Port figures of the model
# ---------------------------------------------------------------
# Setup and hold at each input and the clock-to-output range at each
# output, at the model's pins and from the clock at its pin, with the
# constraints' drivers, loads and derates but no uncertainty.
if {$kind eq "model"} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach port $ports {
        set name [get_full_name $port]
        lassign [dict get $figures $name] direction clock
        if {$clock eq "-"} {
            dict lappend figures $name - -
            continue
        }
        set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set clock_pin [get_pins $prefix$source]
        set early [get_property $clock_pin arrival_min_rise]
        set late  [get_property $clock_pin arrival_max_rise]
        set pin [get_pins $prefix$name]
        if {$direction eq "input"} {
            set period [get_property [get_clocks $clock] period]
            set setup [expr {$period + $early - min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
            set hold  [expr {max([get_property $pin required_min_rise], [get_property $pin required_min_fall]) - $late}]
            dict lappend figures $name [format %.4f $setup] [format %.4f $hold]
        } else {
            set latest   [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $late}]
            set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $early}]
            dict lappend figures $name [format %.4f $latest] [format %.4f $earliest]
        }
    }
}

dict for {name values} $figures {
    puts $table [join [list port $name {*}$values] \t]
}
close $table
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "check_models $kind $mode $scene: [dict size $figures] ports"
