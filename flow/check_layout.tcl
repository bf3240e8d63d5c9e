# ==============================================================
# check_layout.tcl   constraints, macros and supplies of a layout
# ==============================================================

set faults {}

foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# --------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------

with_output_to_variable sdc_messages { read_sdc $::env(LAYOUT_SDC) }
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $line]} {
        lappend faults "SDC: $line"
    }
}

# --------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# --------------------------------------------------------------

with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
}
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
    lappend faults "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

if {[catch {source [file join [file dirname [info script]] check_supplies.tcl]} message]} {
    lappend faults "supplies: $message"
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    puts "check_layout: [llength $faults] faults in $::env(LAYOUT_SDC)"
    exit 1
}
puts "check_layout: clean with $::env(LAYOUT_SDC)"
