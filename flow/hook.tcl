# Stage hook

source flow/common.tcl

# Run the hooks on the stage before, where they exist
load_stage $::env(HOOK_IN)
foreach script $::env(HOOK_SCRIPT) {
    if {[file exists $script]} {
        puts "hook: running $script"
        source $script
    } else {
        puts "hook: no $script, design passed on unchanged"
    }
}
save_stage $::env(HOOK_OUT)
