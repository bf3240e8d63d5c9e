# ==============================================================
# eco_steps.tcl   connect and disconnect steps of a patch
# ==============================================================

# A patch names instances and nets as the database spells them. Every
# net that a step touches is kept in ::eco_nets, every spare that the
# patch declares in ::eco_used.
set ::eco_nets  [dict create]
set ::eco_used  [list]
set ::eco_steps 0

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc eco_pin {inst_name pin} {
    set iterm [[eco_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: no pin $inst_name/$pin"
    }
    return $iterm
}

proc eco_use {inst_name role} {
    eco_instance $inst_name
    lappend ::eco_used [list $inst_name $role]
}

proc eco_disconnect {inst_name pin} {
    set iterm [eco_pin $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "patch: $inst_name/$pin is on no net"
    }
    dict set ::eco_nets [$net getName] 1
    $iterm disconnect
    incr ::eco_steps
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "patch: $inst_name/$pin is still on [[$iterm getNet] getName]"
    }
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set ::eco_nets $net_name 1
    incr ::eco_steps
}
