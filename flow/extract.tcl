# ------------------------------------------------------------------------------
# extract.tcl - nominal parasitics of a routed DEF
# ------------------------------------------------------------------------------

# Run by the open timer's own session, whose extraction sign-off uses: the
# place-and-route tool's extractor read 5 to 8% more capacitance on the same
# wires (run 020). Each corner scales the result when it reads it.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistance from the technology LEF, as sign-off takes it
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms] && [regexp {^(Cont|.*Via.*)$} $layer]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $handle

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
