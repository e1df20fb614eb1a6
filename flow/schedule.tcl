# ------------------------------------------------------------------------------
# schedule.tcl - skew schedule and clock offsets in timing sessions
# ------------------------------------------------------------------------------

# Fields of one CSV line, with double quotes around fields that hold commas.
proc csv_fields {line} {
    set fields {}
    while {[regexp {^(?:"((?:[^"]|"")*)"|([^,]*))(,|$)(.*)$} $line - quoted plain separator line]} {
        lappend fields [expr {$quoted ne "" ? [string map {\"\" \"} $quoted] : $plain}]
        if {$separator eq ""} {
            break
        }
    }
    return $fields
}

proc read_schedule {path} {
    set rows {}
    set columns {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [csv_fields $line]
        if {$columns eq ""} {
            set columns $fields
            continue
        }
        set row {}
        foreach column $columns field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    close $handle
    if {![llength $rows]} {
        error "$path holds no group"
    }
    return $rows
}

# The routed check's rules, so that both read one offset alike: the rising
# arrival at each pin, half a period back where it lies past half a period
# (registers on the inverted clock), names without escapes.
proc clock_arrival {pin period {side max}} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "no clock arrival at [get_full_name $pin]: '$value'"
    }
    if {$value > $period / 2.0} {
        set value [expr {$value - $period / 2.0}]
    }
    return $value
}

proc plain_name {pin} {
    return [string map {\\ ""} [get_full_name $pin]]
}

proc group_pins {row} {
    set pins [get_pins -quiet [dict get $row sinks]]
    if {![llength $pins]} {
        error "skew group [dict get $row group] ([dict get $row sinks]) matches no pin"
    }
    return $pins
}

proc mean_arrival {pins period {side max}} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $period $side]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of a clock's edge-triggered registers that no group names
proc unscheduled_pins {clock schedule} {
    set patterns [lmap row $schedule {dict get $row sinks}]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [plain_name $pin]
        set scheduled 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set scheduled 1
            }
        }
        if {!$scheduled} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no unscheduled register of $clock"
    }
    return $pins
}
