# Extraction for the ECO stage, run as a process of its own by eco.tcl:
# extract_parasitics rewrites the wires it reads, and detailed routing in the
# same session then finds nets broken (DRT-0206), so the ECO session only
# reads the SPEF files written here.
read_db $::env(ECO_EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

# Corner copies
# Sign-off reads the slow corner at max RC and the fast corner at min RC. The
# nominal file alone read 0.62 ns better setup slack than sign-off on the
# same routed database (run corr-1), so each corner gets a copy with its
# scale in the capacitance unit.
foreach {corner scale} $::env(RC_CORNER_SCALES) {
    set in [open $::env(ECO_EXTRACT_SPEF)]
    set out [open [file rootname $::env(ECO_EXTRACT_SPEF)]_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $out $line
    }
    if {!$scaled} {
        error "no *C_UNIT 1 PF line in $::env(ECO_EXTRACT_SPEF)"
    }
    fcopy $in $out
    close $in
    close $out
}
