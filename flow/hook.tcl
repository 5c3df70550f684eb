# Stage hook

source flow/common.tcl

# Run the hook on the stage before, where the hook exists
load_stage $::env(HOOK_IN)
if {[file exists $::env(HOOK_SCRIPT)]} {
    puts "hook: running $::env(HOOK_SCRIPT)"
    source $::env(HOOK_SCRIPT)
} else {
    puts "hook: no $::env(HOOK_SCRIPT), design passed on unchanged"
}
save_stage $::env(HOOK_OUT)
