# ------------------------------------------------------------------------------
# place.tcl - placement, scan stitch, repair and timing at placement
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

read_db $flow_dir/2_grid.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First global placement and scan stitch
# ------------------------------------------------------------------------------

# The placer reads the global router's layer adjustments for its
# routability mode, which spreads the cells under congested gcells.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The pins of release 1.0 are fixed, so the first placement draws each port's
# logic toward its pin.
global_placement -density $place_density -routability_driven

source flow/scan_stitch.tcl

# The constraints are read after the stitch, which removes the tie cells of
# scan_out, so that the func exception on scan_out finds its paths.
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Ports and repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis, and the test inputs
# switch in the other mode, so they get a buffer of their own.
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name "${port}_input" -net_name "${port}_buffered"
}

repair_design

# ------------------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------------------

# The placer draws a port buffer toward the logic that it feeds, which left
# most AXI buffers over a millimetre from their pins in one layout, and a top
# then sees that wire as the pin's own load. Each buffer is put at its pin
# and held there through the timing-driven placement.
set core [$block getCoreArea]
set port_buffers {}
set port_nets    {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        continue
    }
    set buffer [lindex $buffers 0]
    lappend port_nets $net
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer

    # The placer keeps other cells out of an interface unit's box, which
    # pushed the synthesizer port's buffers 250 um off their pins (run 043),
    # so a buffer whose pin lies in a box joins that unit's group.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $buffer
            }
        }
    }
}
detailed_placement

# A port buffer also keeps its cell. At its pin it drives the wire to the
# logic, and repair had made most of them the smallest buffer or a hold
# delay cell, whose slew over a millimetre of wire the views read 70 ps
# apart from sign-off.
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
}

# The wire between a pin and its buffer is kept too. Hold repair had put
# delay cells on it, between the pin and the buffer, where the views and
# sign-off read the slew of ref_fine apart by 63 ps (run 038).
foreach net $port_nets {
    $net setDoNotTouch 1
}
puts "[llength $port_buffers] port buffers placed at their pins"

# ------------------------------------------------------------------------------
# Timing-driven placement and legalization
# ------------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven -incremental
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_timing -setup

# Setup repair can size a macro output's only load up past the pin's
# capacitance limit, so the electrical repair runs once more.
repair_design
detailed_placement
check_placement -verbose

# The lockup latches and their tie cells came after the grid.
global_connect

# ------------------------------------------------------------------------------
# Timing at placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $flow_dir/3_place_timing.txt
report_wns -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end -sort_by_slack >> $timing_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 1 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

set scan_enable_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en drives $scan_enable_fanout pins at its port"

# ------------------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------------------

# Every endpoint is constrained; cfg_clk_o carries the forwarded clock and
# has no data check of its own.
set setup_report $flow_dir/3_place_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set unconstrained {}
set listing 0
foreach line [split [read [set file [open $setup_report]]] \n] {
    if {[string match "*unconstrained endpoint*" $line]} {
        set listing 1
    } elseif {$listing && [string trim $line] ne "" && [string trim $line] ne "cfg_clk_o"} {
        lappend unconstrained [string trim $line]
    }
}
close $file
if {[llength $unconstrained]} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# Every supply pin of every instance is on its net.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins on no net: [lrange $floating 0 9]"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
