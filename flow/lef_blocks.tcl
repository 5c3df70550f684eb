# LEF block reader

namespace eval lef {}

proc lef::read_file {path} {
    set channel [open $path]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc lef::write_file {path text} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
}

# Split into {kind name text} items: top-level LAYER, VIA and VIARULE blocks,
# and the plain text between them (kind "text"). Joined, they give the file back.
proc lef::blocks {text} {
    set items {}
    set kind text
    set name ""
    set body ""
    foreach line [split $text \n] {
        if {$kind eq "text" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> word block_name]} {
            if {$body ne ""} { lappend items [list text "" $body] }
            set kind $word
            set name $block_name
            set body ""
        }
        append body $line \n
        if {$kind ne "text" && [regexp "^END\\s+[string map {. \\.} $name]\\s*$" $line]} {
            lappend items [list $kind $name $body]
            set kind text
            set name ""
            set body ""
        }
    }
    if {$kind ne "text"} { error "LEF block $kind $name has no END" }
    # Drop the newline that the last piece of split added
    set body [string range $body 0 end-1]
    if {$body ne ""} { lappend items [list text "" $body] }
    return $items
}

# Layer names in stack order
proc lef::layers {text} {
    set names {}
    foreach item [lef::blocks $text] {
        lassign $item kind name
        if {$kind eq "LAYER"} { lappend names $name }
    }
    return $names
}

proc lef::layers_above {text top} {
    set names [lef::layers $text]
    set index [lsearch -exact $names $top]
    if {$index < 0} { error "layer $top not found" }
    return [lrange $names $index+1 end]
}

# Layers that a VIA or VIARULE block names
proc lef::via_layers {body} {
    set names {}
    foreach line [split $body \n] {
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} { lappend names $layer }
    }
    return $names
}

proc lef::touches {kind name body layers} {
    if {$kind eq "LAYER"} { return [expr {$name in $layers}] }
    if {$kind in {VIA VIARULE}} {
        foreach layer [lef::via_layers $body] {
            if {$layer in $layers} { return 1 }
        }
    }
    return 0
}
