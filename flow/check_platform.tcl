# Reduced technology check

source [file join [file dirname [info script]] lef_blocks.tcl]

# Take the kit's LEF and the derived one
lassign $argv kit_lef derived_lef
if {$derived_lef eq ""} {
    puts stderr "usage: tclsh check_platform.tcl KIT_LEF DERIVED_LEF"
    exit 2
}
set faults 0
proc fault {text} {
    puts "check_platform: FAIL $text"
    incr ::faults
}
puts "check_platform: $derived_lef against $kit_lef"

# Check the stack of the derived file
set derived [lef::read_file $derived_lef]
set layers [lef::layers $derived]
if {"M7" ni $layers} {
    fault "no layer M7"
} else {
    foreach layer [lef::layers_above $derived M7] { fault "layer $layer above M7" }
}

# Check that every via names known layers
foreach item [lef::blocks $derived] {
    lassign $item kind name body
    if {$kind ni {VIA VIARULE}} continue
    foreach layer [lef::via_layers $body] {
        if {$layer ni $layers} { fault "$kind $name uses missing layer $layer" }
    }
}

# Rebuild the expected file from the kit and compare line by line
set kit [lef::read_file $kit_lef]
set above [lef::layers_above $kit M7]
set expected ""
foreach item [lef::blocks $kit] {
    lassign $item kind name body
    if {![lef::touches $kind $name $body $above]} { append expected $body }
}
if {$expected ne $derived} {
    set want [split $expected \n]
    set have [split $derived \n]
    for {set line 0} {$line < max([llength $want], [llength $have])} {incr line} {
        if {[lindex $want $line] ne [lindex $have $line]} break
    }
    fault "differs from the kit beyond the removed layers, first at line [expr {$line + 1}]:\
        expected '[lindex $want $line]', found '[lindex $have $line]'"
}

puts "check_platform: [llength $layers] layers, top [lindex $layers end]"
if {$faults} {
    puts "check_platform: FAIL ($faults faults)"
    exit 1
}
puts "check_platform: PASS"
