# ==============================================================
# cut_short.awk   Liberty view ended inside its cell
# ==============================================================

# The file stops after the second pin group opens, as a write that
# ended early would leave it.
{ print }

/^ *pin\(/ && ++pins == 2 { exit }

END {
    if (pins < 2) {
        print "no second pin group to cut at" > "/dev/stderr"
        exit 1
    }
}
