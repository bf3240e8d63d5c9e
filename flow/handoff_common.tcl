# ==============================================================
# handoff_common.tcl   block outline and verdicts of the read-backs
# ==============================================================

# The outline file written with the netlists: design, size, ports and
# supplies with their directions.
proc read_block {path} {
    set block [dict create ports {} supplies {}]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign $line key name value third
        switch -- $key {
            design  { dict set block design $name }
            size    { dict set block size [list $name $value] }
            port    { dict set block ports $name $value }
            supply  { dict set block supplies $name $value }
            default { error "[file tail $path]: unread line '$line'" }
        }
    }
    close $file
    foreach key {design size} {
        if {![dict exists $block $key]} { error "[file tail $path]: no $key line" }
    }
    return $block
}

set ::failures 0

# The first ten items of a list for a verdict line, or none.
proc listed {items} {
    if {![llength $items]} { return none }
    if {[llength $items] > 10} { return "[lrange $items 0 9] ..." }
    return $items
}

# Prints PASS or FAIL with the item, and counts the failures.
proc verdict {passed text} {
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc finish {name} {
    if {$::failures} {
        puts "FAIL $name: $::failures items failed"
        exit 1
    }
    puts "PASS $name"
}
