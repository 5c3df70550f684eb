# Netlist copy for the equivalence check of an ECO

# Give each spare flop the name of the register it holds. eqcheck pairs
# registers by name through the synthesis hints, and without this it had not
# matched a single renamed flop after ten minutes.
lassign $argv netlist registers copy
set channel [open $registers]
set renames {}
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line spare register
    lappend renames " $spare " " \\$register "
}
close $channel
set channel [open $netlist]
set text [read $channel]
close $channel
set channel [open $copy w]
puts -nonewline $channel [string map $renames $text]
close $channel
puts "eco_names: [expr {[llength $renames] / 2}] spare flops named after their registers in $copy"
