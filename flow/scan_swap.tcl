# ------------------------------------------------------------------------------
# scan_swap.tcl - every flop becomes its scan twin
# ------------------------------------------------------------------------------

# Runs after the floorplan and before the power grid: on this kit the
# built-in scan replacement crashes once the grid exists, so the swap is
# made here on the database. SCE goes to scan_en; SCD waits for the stitch.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst

    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins"

# Clock gates
# Synthesis ties the test enable of the gates that it infers low, which would
# stop their flops in shift, so every SCE pin goes to scan_en.
set moved 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$test_enable getNet] eq $scan_enable} {
        continue
    }
    if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr moved
}
puts "scan swap: SCE of $moved clock gates moved to scan_en"

set astray {}
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL"} {
        continue
    }
    set net [$test_enable getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
        lappend astray [$inst getName]
    }
}
if {[llength $astray]} {
    error "[llength $astray] SCE pins off scan_en, such as [lrange $astray 0 4]"
}
