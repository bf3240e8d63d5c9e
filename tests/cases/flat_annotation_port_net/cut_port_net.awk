# ==============================================================
# cut_port_net.awk   slice SPEF without a port net's wire
# ==============================================================

# The node cut renames the port node of each matched port net. Its wire
# and capacitance stay, but they no longer join the top's net.

BEGIN {
    if (ports == "" || (cut != "net" && cut != "node")) {
        print "usage: awk -v ports=PATTERN -v cut=net|node" > "/dev/stderr"
        usage = 1
        exit
    }
}

# Names and ports
/^\*NAME_MAP/ { section = "map" }
/^\*PORTS/    { section = "ports" }
section == "map" && /^\*[0-9]+ / { name[$1] = $2 }
section == "ports" && NF == 2 && $2 ~ /^[IOB]$/ { port[$1] = 1 }

# Port nets
/^\*D_NET / {
    section = "net"
    net = ($2 in name) ? name[$2] : $2
    inside = (net in port) && net ~ ("^(" ports ")$")
    if (inside) {
        cuts++
        node = $2 ":999999"
    }
}
inside && cut == "net" {
    if (/^\*END/) inside = 0
    next
}
inside && /^\*(CAP|RES)/ { section = substr($1, 2) }
inside && (section == "CAP" || section == "RES") && /^[0-9]/ {
    for (field = 2; field < NF; field++)
        if ($field == net) $field = node
}
/^\*END/ { inside = 0 }

{ print }

END {
    if (usage)
        exit 2
    if (!cuts) {
        print "no port net matches " ports > "/dev/stderr"
        exit 1
    }
    printf "cut %d port nets (%s)\n", cuts, cut > "/dev/stderr"
}
