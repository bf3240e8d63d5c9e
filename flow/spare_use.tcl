# ==============================================================
# spare_use.tcl   used spare list and spare use in a block
# ==============================================================

# The list named by SPARE_USED holds one used spare a line, as
# instance, cell and role parted by tabs, with # starting a comment
# line. No list, or an empty name, means that no spare is used.
# Returns the used spares (instance to cell and role) and the faults of
# the lines that could not be read.
proc read_spare_used {} {
    set used [dict create]
    set unread {}
    if {![info exists ::env(SPARE_USED)] || $::env(SPARE_USED) eq ""} {
        return [list $used $unread]
    }
    set path $::env(SPARE_USED)
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        lassign $fields name cell role
        if {[llength $fields] != 3 || $name eq "" || $cell eq "" || [string trim $role] eq ""} {
            lappend unread "line $number is not an instance, cell and role"
        } elseif {[dict exists $used $name]} {
            lappend unread "line $number repeats $name"
        } else {
            dict set used $name [list $cell $role]
        }
    }
    close $file
    list $used $unread
}

# Ways in which a spare is in use: an output with a load or a port, or
# a signal input off the tie that holds it. Clock pins and open inputs
# are left to the caller. A tie cell may hold the other cells of its
# own cluster without being in use.
proc spare_uses {inst} {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+)_([a-z]+[0-9])$} $name -> prefix member]} { return {} }
    set inputs {}
    foreach {known cell row held} $::spare_members {
        if {$known eq $member} { set inputs $held }
    }
    set cell [[$inst getMaster] getName]

    set uses {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || $pin eq "CLK"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set load [[$other getInst] getName]
                if {[dict exists $::spare_tie_outputs $cell] && [string match ${prefix}_* $load]} continue
                lappend uses "$pin drives $load/[[$other getMTerm] getName]"
            }
            if {[llength [$net getBTerms]]} { lappend uses "$pin drives a port" }
            continue
        }
        if {![dict exists $inputs $pin]} continue
        set tie ${prefix}_[dict get $inputs $pin]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie} {
            lappend uses "$pin is not held by $tie"
        }
    }
    return $uses
}
