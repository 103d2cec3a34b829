# Extraction in a session of its own. Extraction drops the router's patches
# from the database in memory, so a stage that goes on to edit and route a
# database reads its parasitics from here instead of extracting them itself.
source flow/tcl/setup.tcl
set ::clock_tree_built 1
load_design $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT $level: $::env(EXTRACT_DB) to $::env(EXTRACT_SPEF)"
