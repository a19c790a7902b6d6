# ---------------------------------------------------------------
# mended_liberty.tcl  Cell libraries as sign-off times the clock gates
# ---------------------------------------------------------------

# The kit's clock gates give their falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE). Shift mode holds SE high, so that condition is true,
# and the timer then disables the unconditional arc that carries the rising
# edge: every register behind a gate would lose its clock. The libraries
# are read from copies without that condition, as sign-off reads them.
set gate_condition {(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;}

# Reads the libraries of each corner, CORNER_LIB_FILES from the flow, and
# writes the copies that needed mending to FOLDER/corner.
proc read_mended_liberty {corners folder} {
    define_corners {*}$corners
    foreach corner $corners {
        set mended [file join $folder $corner]
        file mkdir $mended
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            set channel [open $lib rb]
            if {[string match *.gz $lib]} {
                zlib push gunzip $channel
            }
            set text [read $channel]
            close $channel
            if {[regsub -all $::gate_condition $text {\1} text]} {
                set lib [file join $mended [regsub {\.gz$} [file tail $lib] {}]]
                set channel [open $lib wb]
                puts -nonewline $channel $text
                close $channel
            }
            read_liberty -corner $corner $lib
        }
    }
}
