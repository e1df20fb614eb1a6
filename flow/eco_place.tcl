# ------------------------------------------------------------------------------
# eco_place.tcl - placement of release 1.1 with spare cells
# ------------------------------------------------------------------------------

source flow/place.tcl
source flow/spares.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# These replace the files that the placement wrote before the spares.
write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
