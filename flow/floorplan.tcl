# ------------------------------------------------------------------------------
# floorplan.tcl - outline, keep-out, rows, macros and pins
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDefUnits]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, since the scan swap
# follows this stage and the utilization holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set free_share [expr {1.0 - $keepout_width * $keepout_height}]
set core_area  [expr {($cell_area + $macro_area) / $utilization / $free_share}]
set core_w     [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set core_h     [snap [expr {$core_w / $aspect}] $row_height]
lassign $die_margin margin_x margin_y
set width      [expr {$core_w + 2 * $margin_x}]
set height     [expr {$core_h + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site $site

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
source flow/parasitics.tcl

# ------------------------------------------------------------------------------
# Keep-out of the neighbouring PLL
# ------------------------------------------------------------------------------

set keepout_x [expr {$margin_x + [snap_down [expr {$width * (1.0 - $keepout_width) - $margin_x}] $site_width]}]
set keepout_y [expr {$margin_y + [snap_down [expr {$height * (1.0 - $keepout_height) - $margin_y}] $row_height]}]
set keepout   [list [dbu $keepout_x] [dbu $keepout_y] [dbu $width] [dbu $height]]

# Blockages and the cut of the rows reach past the keep-out by a guard, since
# the grid's vias and stripe ends stand out from the last rail.
set guarded [list [dbu [expr {$keepout_x - $keepout_guard}]] [dbu [expr {$keepout_y - $keepout_guard}]] \
    [dbu $width] [dbu $height]]
odb::dbBlockage_create $block {*}$guarded
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$guarded
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $guarded 1] || [$box xMax] <= [lindex $guarded 0]} {
        continue
    }
    set name       [$row getName]
    set origin     [$row getOrigin]
    set spacing    [$row getSpacing]
    set sites      [expr {([lindex $guarded 0] - [lindex $origin 0]) / $spacing}]
    set row_site   [$row getSite]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $row_orient HORIZONTAL $sites $spacing
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macro {wrapper} {
    set instance [dict get $::macro_instances $wrapper]
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string equal -length [string length "$instance."] "$instance." $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro of $wrapper ($instance): found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

lassign [macro_size u_chan_state] wide_width macro_height
lassign [macro_size u_estimator]  mid_width
lassign [macro_size u_gains]      narrow_width

# Macros stand on the site and row grid, just inside the margin.
# Positions are on the site and row grid of the core, just inside the margin.
proc core_x {offset} {
    return [expr {$::margin_x + [snap $offset $::site_width]}]
}
proc core_y {offset} {
    return [expr {$::margin_y + [snap $offset $::row_height]}]
}

set edge_x    [core_x [snap_up $macro_margin $site_width]]
set edge_y    [core_y [snap_up $macro_margin $row_height]]
set north_y   [core_y [snap_down [expr {$core_h - $macro_margin - $macro_height}] $row_height]]
set east_x    [core_x [snap_down [expr {$core_w - $macro_margin - $wide_width}] $site_width]]
set gains_y   [core_y [snap_down [expr {$keepout_y - $margin_y - $macro_margin - $macro_height}] $row_height]]
set pair_x    [core_x [snap_down [expr {$core_w - $macro_margin - $east_strip - $wide_width}] $site_width]]
set low_top   [expr {$edge_y + $macro_height}]
set pair_y    [core_y [snap_up [expr {$low_top - $margin_y + $history_channel * $core_h}] $row_height]]
set back_y    [expr {$pair_y + $macro_height + $history_back}]
set window_hi [core_y [expr {$west_window_top * $core_h}]]
set monitor_y [core_y [snap_up [expr {$window_hi - $margin_y + $macro_halo}] $row_height]]
set estimator_x [core_x [snap_up [expr {$edge_x - $margin_x + $wide_width + 2 * $macro_halo}] $site_width]]
set gains_x   [core_x [snap_down [expr {$core_w - $macro_margin - $narrow_width}] $site_width]]

# wrapper         x             y           orientation
set macro_plan [list \
    u_chan_state   $edge_x       $north_y    R0  \
    u_estimator    $estimator_x  $north_y    R0  \
    u_gains        $gains_x      $gains_y    R0  \
    u_history3     $pair_x       $pair_y     R0  \
    u_history2     $pair_x       $back_y     MX  \
    u_history1     $east_x       $edge_y     MX  \
    u_history0     $edge_x       $edge_y     MX  \
    u_monitor      $edge_x       $monitor_y  R90 \
]

foreach {wrapper x y orient} $macro_plan {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Every macro is clear of the keep-out, the core edge and the others' halos.
foreach {wrapper x y orient} $macro_plan {
    set box [[find_macro $wrapper] getBBox]
    if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} {
        error "$wrapper enters the keep-out"
    }
    if {[$box xMin] < [dbu $margin_x] || [$box yMin] < [dbu $margin_y] ||
        [$box xMax] > [dbu [expr {$width - $margin_x}]] || [$box yMax] > [dbu [expr {$height - $margin_y}]]} {
        error "$wrapper leaves the core"
    }
    foreach {other - - -} $macro_plan {
        if {$other eq $wrapper} {
            continue
        }
        set near [[find_macro $other] getBBox]
        set gap  [dbu $macro_halo]
        if {$wrapper in {u_history2 u_history3} && $other in {u_history2 u_history3}} {
            set gap [dbu $history_back]
        }
        if {[$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap} {
            error "$wrapper lies within [expr {double($gap) / $dbu}] um of $other"
        }
    }
}

# Halos are hard blockages, and rows end at them.
foreach {wrapper - - -} $macro_plan {
    set box [[find_macro $wrapper] getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([dbu $margin_x], [$box xMin] - $halo)}] [expr {max([dbu $margin_y], [$box yMin] - $halo)}] \
        [expr {min([dbu [expr {$width - $margin_x}]], [$box xMax] + $halo)}] \
        [expr {min([dbu [expr {$height - $margin_y}]], [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports {args} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

set halo_top   [expr {$edge_y + $macro_height + $macro_halo}]
set south_lo   [expr {$edge_x + $wide_width + $macro_halo}]
set south_hi   [expr {$east_x - $macro_halo}]
set east_hi    [expr {$gains_y - $macro_halo}]

set reference_ports [ports ref_clk* ref_fine*]
set south_ports     [ports rst_n s_axi_* cfg_clk_o cfg_rst_n alarm scan_* test_mode]
set synth_ports     [ports synth_*]

# sys_clk stands at the centre of the south window, the root of its tree.
set centre [snap [expr {($south_lo + $south_hi) / 2.0}] $track_x_pitch]
place_pin -pin_name sys_clk -layer $pin_layer_v -location [list $centre 0.36] -pin_size {0.2 0.72}

set_io_pin_constraint -pin_names $reference_ports -region "left:${halo_top}-${window_hi}"
set_io_pin_constraint -pin_names $south_ports     -region "bottom:${south_lo}-${south_hi}"
set_io_pin_constraint -pin_names $synth_ports     -region "right:${halo_top}-${east_hi}"
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

# The constraints are read once the swap is made, because exceptions on
# replaced cells would be dropped.
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set summary [open $flow_dir/floorplan.txt w]
puts $summary [format "%-28s %12.2f" width_um $width]
puts $summary [format "%-28s %12.2f" height_um $height]
puts $summary [format "%-28s %12.2f" core_width_um $core_w]
puts $summary [format "%-28s %12.2f" core_height_um $core_h]
puts $summary [format "%-28s %12.2f" keepout_x_um $keepout_x]
puts $summary [format "%-28s %12.2f" keepout_y_um $keepout_y]
puts $summary [format "%-28s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-28s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-28s %12.2f" south_window_lo_um $south_lo]
puts $summary [format "%-28s %12.2f" south_window_hi_um $south_hi]
puts $summary [format "%-28s %12.2f" west_window_lo_um $halo_top]
puts $summary [format "%-28s %12.2f" west_window_hi_um $window_hi]
puts $summary [format "%-28s %12.2f" east_window_lo_um $halo_top]
puts $summary [format "%-28s %12.2f" east_window_hi_um $east_hi]
foreach {wrapper x y orient} $macro_plan {
    puts $summary [format "%-28s %-18s %s" macro $wrapper $orient]
}
close $summary

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
