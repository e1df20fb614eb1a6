# ------------------------------------------------------------------------------
# view_check.tcl - hand-off views timed at an empty top
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)

set cell_corner [lindex [dict get $corner_libraries $corner] 0]

read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/${design}.lef
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $views_dir/${design}_${corner}.lib
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Test top
# ------------------------------------------------------------------------------

# Every signal pin of the abstract becomes a port of the top, bused as in
# the block.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$views_dir/${design}.lef holds no macro $design"
}
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name - base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
        set base $name
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}

set top_file $check_dir/view_top_$corner.v
set handle [open $top_file w]
puts $handle "module view_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $handle "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top_file
link_design view_top

# Pins of the abstract and ports of the model must agree
set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
}]]
set lib_pins [lsort [lmap pin [get_pins u_block/*] {get_name $pin}]]
if {$lef_pins ne $lib_pins} {
    error "abstract and model disagree on the pins: [llength $lef_pins] against [llength $lib_pins]"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set sys_period 7.500
set ref_period 6.400

create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
for {set n 0} {$n < 16} {incr n} {
    create_clock -name ref_clk$n -period $ref_period [get_ports "ref_clk\[$n\]"]
}

# The forwarded clock takes its phase from the model's sys_clk to cfg_clk_o arc.
create_generated_clock -name cfg_clk_o -source [get_ports sys_clk] -divide_by 2 [get_ports cfg_clk_o]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Case analysis: func mode, as the model was written
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and port budgets
# ------------------------------------------------------------------------------

# The block's budgets, counted from the clock at the block's pin. Sign-off
# counts them from the mean clock arrival at the registers, so the
# comparison adds that latency back.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  -clock cfg_clk_o -max 7.500 $axi_inputs
set_input_delay  -clock cfg_clk_o -min 0.000 $axi_inputs
set_output_delay -clock cfg_clk_o -max 7.500 $axi_outputs
set_output_delay -clock cfg_clk_o -min 0.000 $axi_outputs

# The model relates the AXI registers to sys_clk, the divider's source. They
# take every other sys_clk edge, the one that makes the cfg_clk_o edge.
set_multicycle_path -setup 2 -from [get_clocks cfg_clk_o] -to [get_clocks sys_clk]
set_multicycle_path -hold  1 -end -from [get_clocks cfg_clk_o] -to [get_clocks sys_clk]
set_multicycle_path -setup 2 -start -from [get_clocks sys_clk] -to [get_clocks cfg_clk_o]
set_multicycle_path -hold  1 -start -from [get_clocks sys_clk] -to [get_clocks cfg_clk_o]

set_output_delay -clock sys_clk -max 2.600 [get_ports {synth_freq_word[*] synth_channel[*] synth_valid}]
set_output_delay -clock sys_clk -min 0.000 [get_ports {synth_freq_word[*] synth_channel[*] synth_valid}]
set_input_delay  -clock sys_clk -max 3.000 [get_ports {synth_status[*]}]
set_input_delay  -clock sys_clk -min 0.000 [get_ports {synth_status[*]}]
set_output_delay -clock sys_clk -max 3.800 [get_ports alarm]
set_output_delay -clock sys_clk -min 0.000 [get_ports alarm]
set_output_delay -clock sys_clk -max 3.750 [get_ports {scan_out[*]}]
set_output_delay -clock sys_clk -min 0.000 [get_ports {scan_out[*]}]

for {set n 0} {$n < 16} {incr n} {
    set fine_bits [get_ports [lmap bit [list 0 1 2 3 4 5] {format "ref_fine\[%d\]" [expr {6 * $n + $bit}]}]]
    set_input_delay -clock ref_clk$n -max [expr {$ref_period - 2.000}] $fine_bits
    set_input_delay -clock ref_clk$n -min 0.000 $fine_bits
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port slacks and clock figures
# ------------------------------------------------------------------------------

set table [open $check_dir/view_ports_$corner.tsv w]
puts $table "# $corner corner, $views_dir/${design}_${corner}.lib at an empty top"

# Corner of the model
set model [open $views_dir/${design}_${corner}.lib]
set text [read $model]
close $model
foreach key {nom_voltage nom_temperature} {
    if {![regexp [format {%s\s*:\s*([-0-9.]+)} $key] $text - value]} {
        error "${design}_${corner}.lib has no $key"
    }
    puts $table "model\t$key\t$value"
}

# Insertion that the model carries for a rising clock edge, read at the
# slew that the clock has at the block's pin
proc table_at {text template values slew} {
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text - index]} {
        error "template $template has no index_1"
    }
    set index  [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $text]
foreach span $starts {
    set next [string first "pin(\"" $text [expr {[lindex $span 1] + 1}]]
    if {$next < 0} {
        set next [string length $text]
    }
    set name [string range $text [expr {[lindex $span 0] + 5}] [expr {[lindex $span 1] - 2}]]
    set body [string range $text [lindex $span 1] $next]
    foreach {kind slew} {min slew_min_rise max slew_max_rise} {
        set pattern [format {positive_unate;\s*timing_type : %s_clock_tree_path;\s*cell_rise\((\S+)\) \{\s*values\("([^"]+)"} $kind]
        if {[regexp $pattern $body - template values]} {
            set at [get_property [get_pins u_block/$name] $slew]
            puts $table [format "tree\t%s\t%s\t%.6f" $name $kind [table_at $text $template $values $at]]
        }
    }
}

# Clock at the block's pins, behind the top's driver
foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == input"] {
    set name [get_name $pin]
    if {$name eq "sys_clk" || [string match {ref_clk\[*} $name]} {
        set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        puts $table [format "pin\t%s\t%.6f" $name $middle]
    }
}

# Phase of the forwarded clock at its port, from the model's arc
foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
    puts $table [format "forwarded\tcfg_clk_o\t%s\t%.6f" $kind [get_property [get_ports cfg_clk_o] $property]]
}

# Worst slack into every port
foreach port [get_ports *] {
    set name [get_name $port]
    if {[get_property $port direction] eq "input"} {
        set endpoint [get_pins u_block/$name]
    } else {
        set endpoint $port
    }
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
        if {[llength $path]} {
            puts $table [format "slack\t%s\t%s\t%.6f" $name $check [get_property [lindex $path 0] slack]]
        }
    }
}
close $table

report_checks -path_delay min_max -group_path_count 5 -digits 4 > $check_dir/view_paths_$corner.txt
