# ---------------------------------------------------------------
# timing_model.tcl  Liberty model of one mode and corner
# ---------------------------------------------------------------
# MODEL_MODE is func or shift, CORNERS the one corner loaded. With
# several corners loaded the fast model takes the slow clock-to-output.

set mode   $::env(MODEL_MODE)
set scene  $::env(CORNERS)
set name   pbuf_${mode}_$scene
set views  $::env(PBUF_BUILD)/views
set work   $::env(PBUF_BUILD)/models
file mkdir $views $work

# ---------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_BUILD)/final.odb

# ---------------------------------------------------------------
# Constraints without driving cells
# ---------------------------------------------------------------
# The top that places the block drives its inputs. A driving cell on
# the clock port would be counted into every arc of the model, so
# those lines are left out.
set channel [open $::env(PBUF_SDC)]
set sdc_text [read $channel]
close $channel
set undriven_sdc $work/${name}_undriven.sdc
set channel [open $undriven_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $undriven_sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PBUF_BUILD)/views/pbuf.spef

# ---------------------------------------------------------------
# Model
# ---------------------------------------------------------------
set raw $work/$name.lib
write_timing_model -scene $scene -library_name $name -cell_name pbuf $raw

# ---------------------------------------------------------------
# Hold tables from the timer
# ---------------------------------------------------------------
# With MODEL_HOLD_CHECKS=timer the hold tables of each input are timed
# again at the model's own index points, from an ideal edge at the
# clock port with the same derates and no uncertainty, and take the
# place of the writer's. On the derivative the writer gave a falling
# m_axi_rvalid a hold 12.2 ps above the timer's own path at SS, with
# propagated clocks only. The setup tables stay the writer's. The
# timer's differ from them only on the long port nets, at input slews of
# 20 ps and more, and would take those ports up to 4.5 ps further from
# flat timing. Releases 1.0 and 1.1 keep the writer's tables.
if {[info exists ::env(MODEL_HOLD_CHECKS)] && $::env(MODEL_HOLD_CHECKS) eq "timer"} {
    set grid $work/${name}_grid.tsv
    puts [exec python3 $::env(PBUF_ROOT)/scripts/model_checks.py grid $raw $grid]
    set channel [open $grid]
    set entries {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] port clock clock_index data_index
        lappend entries [list [get_ports $port] $clock [split $data_index ,]]
        dict set clock_indexes $clock [split $clock_index ,]
    }
    close $channel

    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach entry $entries {
        lassign $entry port clock
        set_input_delay 0 -clock $clock $port
    }

    set figures $work/${name}_checks.tsv
    set channel [open $figures w]
    set rows [llength [lindex [dict values $clock_indexes] 0]]
    for {set row 0} {$row < $rows} {incr row} {
        dict for {clock indexes} $clock_indexes {
            set_input_transition [lindex $indexes $row] [get_property [get_clocks $clock] sources]
        }
        for {set column 0} {$column < [llength [lindex $entries 0 2]]} {incr column} {
            foreach entry $entries {
                lassign $entry port clock indexes
                set_input_transition [lindex $indexes $column] $port
            }
            foreach entry $entries {
                lassign $entry port clock
                set period [get_property [get_clocks $clock] period]
                set values {}
                foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    set slack [get_property $port $property]
                    if {![string is double -strict $slack] || abs($slack) > 1e20} {
                        lappend values -
                    } elseif {[string match slack_max* $property]} {
                        lappend values [format %.4f [expr {$period - $slack}]]
                    } else {
                        lappend values [format %.4f [expr {-$slack}]]
                    }
                }
                puts $channel [join [list [get_full_name $port] $row $column {*}$values] \t]
            }
        }
    }
    close $channel
    puts [exec python3 $::env(PBUF_ROOT)/scripts/model_checks.py apply --checks hold $raw $figures $raw.timer]
    set raw $raw.timer
}

# The first line names the program and its build, which would make the
# committed copy differ from a model rebuilt elsewhere. It is replaced
# by the make target, and any date is dropped for the same reason.
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
    error "timing_model: $raw does not begin with a comment line"
}
set channel [open $views/$name.lib w]
puts $channel "/* Generated by 'make lib' (flow/timing_model.tcl) from the final layout, mode $mode, corner $scene */"
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*date\s*:} $line]} continue
    if {[regexp {^\s*/\* Early times} $line]} {
        set line "  /* Early arcs are the groups that carry an sdf_cond */"
    }
    puts $channel $line
}
close $channel
puts "timing_model $name written"
