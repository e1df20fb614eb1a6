# ------------------------------------------------------------------------------
# eco_nets.tcl - changed nets of an ECO round and their route
# ------------------------------------------------------------------------------

# A net is rerouted when a pin joins or leaves it or its cell moves or is
# resized. Its signature lists every pin with the cell's master and place.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [signal_nets] {
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

proc write_state {file label} {
    set handle [open $file a]
    puts $handle "== $label"
    close $handle
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Legalizes the changes, takes the wires off every net whose signature
# changed and routes them again, with the round's global route still open.
proc route_changes {before} {
    global flow_dir report antenna_cell antenna_margin fill_cells

    detailed_placement
    check_placement -verbose

    set changed 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco: $changed nets to route again"
    set handle [open $report a]
    puts $handle "nets routed again: $changed"
    close $handle

    global_route -end_incremental -congestion_report_file $flow_dir/6_eco_congestion.rpt

    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    detailed_route -output_drc $flow_dir/6_eco_drc.rpt -top_routing_layer Metal5 -verbose 1

    # The detailed router can take a rerouted net past the antenna ratio that
    # its global route kept (four nets of one layout, up to 509 against 200), so
    # diodes are added and routed until no net breaks it, three rounds at most.
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $flow_dir/6_eco_drc.rpt -top_routing_layer Metal5 -verbose 1
    }
    check_antennas -report_file $flow_dir/6_antenna.rpt
}
