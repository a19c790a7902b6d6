# ---------------------------------------------------------------
# pins_frozen.tcl  Pins placed as a hand-off view has them
# ---------------------------------------------------------------
# Hook before pin placement (PRE_IO_PLACEMENT_TCL) for a level that must
# keep the pins of an earlier release: every signal pin is placed and
# fixed with the layer and shape that PBUF_FROZEN_PINS_LEF gives it, so
# that the pin placer moves none of them.

proc frozen_pins_run {} {
    set lef [open $::env(PBUF_FROZEN_PINS_LEF)]
    set text [read $lef]
    close $lef

    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set placed 0
    set name {}
    set layer {}
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set name [lindex $words 1]
                set layer {}
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$name eq "" || $name in {VDD VSS}} continue
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} {
                    error "pins_frozen: the design has no port $name"
                }
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                # The shape in database units, exactly as the view has it
                set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
                $bpin setPlacementStatus FIRM
                incr placed
                set name {}
            }
        }
    }

    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
    }
    if {$placed != $ports} {
        error "pins_frozen: $placed pins placed from $::env(PBUF_FROZEN_PINS_LEF), the design has $ports signal ports"
    }
    puts "pins_frozen: $placed pins placed from $::env(PBUF_FROZEN_PINS_LEF)"
}

frozen_pins_run
