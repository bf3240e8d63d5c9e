# ==============================================================
# move_cell.awk   DEF with one standard cell moved by one site
# ==============================================================

# The first placed cell named by CELL moves 0.48 um east.
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !moved && $2 == cell && match($0, /\+ (PLACED|FIXED) \( [0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), fields, " ")
    $0 = substr($0, 1, RSTART - 1) "+ " fields[2] " ( " fields[4] + 480 " " substr($0, RSTART + RLENGTH)
    moved = 1
}
{ print }
END { if (!moved) { print "move_cell.awk: " cell " not found" > "/dev/stderr"; exit 1 } }
