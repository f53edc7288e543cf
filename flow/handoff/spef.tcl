# Parasitics of one level at one corner (LEVEL, CORNER), from its final database

set timing 1
source flow/handoff/setup.tcl
file mkdir $handoff/spef

# ASAP7 has one set of extraction rules, so each corner gets the same
# extraction. Via resistance is the platform's, from rc.tcl.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/spef/${level}_$corner.spef
check_written $handoff/spef/${level}_$corner.spef
