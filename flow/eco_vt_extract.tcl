source [file join [file dirname [info script]] setup.tcl]

read_db $build/eco.odb

# EXTRACTION
# The database is not written, because extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete -force $build/eco_vt_extracted.spef
write_spef $build/eco_vt_extracted.spef
if {![file exists $build/eco_vt_extracted.spef]} { error "extraction gave no parasitics; is the database routed?" }
