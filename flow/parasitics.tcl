# ------------------------------------------------------------------------------
# parasitics.tcl - wire models per corner and routing layers
# ------------------------------------------------------------------------------

# Layer and wire values from the platform's estimate, with capacitance
# scaled per corner as sign-off's extraction scales it (max RC at slow, min
# RC at fast). Cuts take the technology LEF's resistance, which sign-off
# uses, in place of the platform's tenth of it.
set handle [open $platform/setRC.tcl]
set rc_text [read $handle]
close $handle

set cut_resistance {}
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms] && [regexp {^(Cont|.*Via.*)$} $layer]} {
        dict set cut_resistance $layer $ohms
    }
}
close $handle

foreach corner [lmap scene [sta::corners] {$scene name}] {
    set scale [dict get $rc_capacitance_scale $corner]
    foreach line [split $rc_text \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line - layer r c]} {
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line - kind r c]} {
            set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
        }
    }
    dict for {cut ohms} $cut_resistance {
        if {$cut ne "Cont"} {
            set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
        }
    }
}

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Each corner of the session reads the nominal extraction with its
# capacitance unit scaled, as sign-off does, from folder/CORNER.spef.
proc read_corners {nominal folder} {
    file mkdir $folder
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    if {![regexp {\*C_UNIT 1 PF} $text]} {
        error "$nominal has no capacitance unit of 1 PF"
    }
    foreach corner [lmap scene [sta::corners] {$scene name}] {
        set scale [dict get $::rc_capacitance_scale $corner]
        set handle [open $folder/$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $folder/$corner.spef
    }
}

# An SDC that asks for a clock arrival leaves each net's reduced model
# behind its later set_load, so the extracted wires are read again after it.
proc reread_corners {folder} {
    foreach corner [lmap scene [sta::corners] {$scene name}] {
        read_spef -corner $corner $folder/$corner.spef
    }
}
