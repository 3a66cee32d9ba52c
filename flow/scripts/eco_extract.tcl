# Extraction for the ECO stage, run as a process of its own by eco.tcl:
# extract_parasitics rewrites the wires it reads, and detailed routing in the
# same session then finds nets broken (DRT-0206), so the ECO session only
# reads the SPEF written here.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
