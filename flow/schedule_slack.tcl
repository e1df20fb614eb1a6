# ------------------------------------------------------------------------------
# schedule_slack.tcl - scheduled paths timed with and without offsets
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/schedule.tcl
set corner $::env(REPORT_CORNER)

lassign [dict get $corner_libraries $corner] cell_corner macro_corner
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach name $macro_names {
    read_liberty -corner $corner $sram_views/lib/${name}_${macro_corner}.lib
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The final timing's scaled wires of this corner, read again after the SDC
# as there.
read_db $flow_dir/6_final.odb
source flow/parasitics.tcl
set wires $flow_dir/parasitics/final_$corner
if {![file exists $wires/$corner.spef]} {
    error "$wires/$corner.spef not found: the final timing of $corner writes it"
}
reread_corners $wires
set ::clock_tree_built 1
read_sdc $func_sdc
reread_corners $wires

set schedule [read_schedule $skew_schedule]

# ------------------------------------------------------------------------------
# Paths of each group
# ------------------------------------------------------------------------------

# Worst slack at a set of pins, and the pin, in ns.
proc pin_slack {pins side} {
    set worst ""
    set where ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [plain_name $pin]
        }
    }
    if {$worst eq ""} {
        error "no timed path at [llength $pins] pins ([plain_name [lindex $pins 0]] ...)"
    }
    return [list $worst $where]
}

# Worst slack between two clock domains, and its endpoint, in ns.
proc domain_slack {from to side} {
    set ends [find_timing_paths -from [all_registers -clock $from -edge_triggered -clock_pins] \
                  -to [all_registers -clock $to -edge_triggered -data_pins] -path_delay $side -sort_by_slack]
    if {![llength $ends]} {
        error "no $side path from $from to $to"
    }
    set end [lindex $ends 0]
    return [list [expr {[$end slack] * 1e9}] [plain_name [[$end vertex] pin]]]
}

# Pins of an SRAM by role, functional port A only
proc sram_pins {macro role} {
    set patterns [dict get {
        address {A_ADDR*}
        data    {A_DIN* A_BM*}
        control {A_MEN A_WEN A_REN}
        inputs  {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
        read    {A_DOUT*}
    } $role]
    set pins {}
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

# Checks of a group as {name side role}, told by its sinks. An early SRAM
# clock gains input hold and read setup and pays in input setup and read
# hold; the divider moves every crossing of cfg_clk and sys_clk.
proc group_checks {row} {
    if {[string match *A_CLK [dict get $row sinks]]} {
        return {
            {address_hold       min address}
            {write_data_hold    min data}
            {control_hold       min control}
            {input_setup        max inputs}
            {read_setup         max read}
            {read_hold          min read}
        }
    }
    return {
        {sys_to_cfg_setup   max {sys_clk cfg_clk}}
        {sys_to_cfg_hold    min {sys_clk cfg_clk}}
        {cfg_to_sys_setup   max {cfg_clk sys_clk}}
        {cfg_to_sys_hold    min {cfg_clk sys_clk}}
    }
}

proc time_groups {schedule} {
    set figures {}
    foreach row $schedule {
        set group [dict get $row group]
        set macros [get_cells -of_objects [group_pins $row]]
        foreach check [group_checks $row] {
            lassign $check name side role
            if {[llength $role] == 2} {
                set figure [domain_slack {*}$role $side]
            } else {
                set pins {}
                foreach macro $macros {
                    lappend pins {*}[sram_pins $macro $role]
                }
                set figure [pin_slack $pins $side]
            }
            dict set figures $group $name $figure
        }
    }
    return $figures
}

# ------------------------------------------------------------------------------
# With the offsets
# ------------------------------------------------------------------------------

set routed [time_groups $schedule]

# ------------------------------------------------------------------------------
# Without the offsets
# ------------------------------------------------------------------------------

# The wire into each scheduled sink gets an assigned delay that brings its
# late rising arrival to the mean of the unscheduled registers. Unlike a
# latency on the pin, this keeps the clock propagated, with its derates and
# pessimism removal, and carries the divider's shift into cfg_clk. The net
# delay is derated, so a second setting scales the first by what it gave.
set shifts {}
foreach row $schedule {
    set clock  [dict get $row clock]
    set period [get_property [get_clocks $clock] period]
    set registers [unscheduled_pins $clock $schedule]
    set late_mean  [mean_arrival $registers $period max]
    set early_mean [mean_arrival $registers $period min]
    foreach pin [group_pins $row] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set start  [get_property $driver arrival_max_rise]
        set before [clock_arrival $pin $period max]
        set assigned [expr {max(0.0, $late_mean - $start)}]
        set_assigned_delay -net -from $driver -to $pin $assigned
        set given [expr {[get_property $pin arrival_max_rise] - $start}]
        if {$assigned > 0.0 && $given > 0.0} {
            set assigned [expr {$assigned * $assigned / $given}]
            set_assigned_delay -net -from $driver -to $pin $assigned
        }
        lappend shifts [list [dict get $row group] [plain_name $pin] $before \
            [clock_arrival $pin $period max] $late_mean \
            [clock_arrival $pin $period min] $early_mean $assigned]
    }
}

set flat [time_groups $schedule]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set slack_file $flow_dir/6_final_schedule_slack_$corner.csv
set handle [open $slack_file w]
puts $handle "# Slack of each group's paths at corner $corner, written by"
puts $handle "# flow/schedule_slack.tcl from $flow_dir/6_final.odb and $wires/$corner.spef:"
puts $handle "# as routed, then with every scheduled sink moved to the mean arrival of"
puts $handle "# the unscheduled registers by an assigned delay on its last wire, in ns."
foreach shift $shifts {
    puts $handle [format "# moved %s from %.3f to %.3f (mean %.3f), early %.3f (mean %.3f), wire %.3f" \
        {*}[lrange $shift 1 end]]
}
puts $handle "corner,group,path,with_offset_ns,without_offset_ns,endpoint_with,endpoint_without"
dict for {group checks} $routed {
    dict for {name figure} $checks {
        lassign $figure with endpoint_with
        lassign [dict get $flat $group $name] without endpoint_without
        puts $handle [format "%s,%s,%s,%.3f,%.3f,%s,%s" $corner $group $name \
            $with $without $endpoint_with $endpoint_without]
        puts [format "%-8s %-16s %-18s with %+7.3f  without %+7.3f  %s" \
            $corner $group $name $with $without $endpoint_with]
    }
}
close $handle
puts "wrote $slack_file"
