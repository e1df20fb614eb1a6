# ------------------------------------------------------------------------------
# synth.tcl - gatesyn synthesis of troyes_dpll
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl (from the project root, settings in the
# environment that tools/tools.mk exports)

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SYNTH_SDC)

file mkdir $out_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells from the flow platform's copy of the kit, which sign-off
# reads too, and the kit's own SRAM views: the platform's copy of the SRAM
# Liberty gives A_DOUT a load limit of 6.4e-14 pF, a farad value in a
# picofarad file.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is taken,
# which more than doubles a block of this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
}

# Scan flops and latches enter only by the scan step or by instantiation in
# the RTL. The only clock gate is the one with a test enable, so that shift
# clocks every flop; sg13g2_dfrbp_2 is left out as in the kit's flow.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the equivalence
# check and sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register banks that share an enable, at most 8 flops behind
# each, the kit's fanout limit, so that no tree is needed behind a gate.
# Below 4 bits the gate's own clock pin, which toggles every cycle with
# nearly twice a flop's clock load, takes most of what it saves. The gates leave
# synthesis with SCE tied low; the scan swap puts it on scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# The RTL is read from a copy that the equivalence check reads too, so that
# both see the text that was synthesized while others edit the sources.
file delete -force $out_dir/rtl
file mkdir $out_dir/rtl
set sources {}
foreach path $rtl_files {
    set copy $out_dir/rtl/[file tail $path]
    if {$copy in $sources} {
        error "two sources are named [file tail $path]"
    }
    file copy $path $copy
    lappend sources $copy
}
set listing [open $out_dir/rtl/files.txt w]
puts $listing [join $sources \n]
close $listing

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 macros 0]
set areas  [dict create standard 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    dict incr counts cells
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas standard [expr {[dict get $areas standard] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
        dict incr counts registers
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set report [open $out_dir/cells.txt w]
puts $report [format "%-36s %12s" "design" $top]
puts $report [format "%-36s %12d" "cells" [dict get $counts cells]]
puts $report [format "%-36s %12d" "cells without buffers and ties" $logic]
puts $report [format "%-36s %12d" "buffers" [dict get $counts buffers]]
puts $report [format "%-36s %12d" "ties" [dict get $counts ties]]
puts $report [format "%-36s %12d" "inverters" [dict get $counts inverters]]
puts $report [format "%-36s %12d" "registers" [dict get $counts registers]]
puts $report [format "%-36s %12d" "macros" [dict get $counts macros]]
puts $report [format "%-36s %12.1f" "standard cell area (um2)" [dict get $areas standard]]
puts $report [format "%-36s %12.1f" "macro area (um2)" [dict get $areas macros]]
close $report
