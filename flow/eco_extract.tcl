source [file join [file dirname [info script]] corners.tcl]

# Extraction of the routed database for the timing ECO, in a session of its own. OpenRCX
# rewrites the nets' wires as it extracts them, and a detailed route in the same session then
# broke nets that the ECO had not touched (DRT-0206, pins not visited, on a small routed block),
# while the same route after reading the written SPEF into a fresh session was clean.
load_stage_corners $::env(ECO_INPUT)
set_kit_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
