# Synthesis of a changed copy of the RTL

# Run the project's own synthesis script with the ECO's thread count, which
# that script fixes for the full build
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $count}]
}
source tools/synth.tcl
