# ==============================================================
# invert_input.awk   first XOR gate of a netlist made an XNOR
# ==============================================================

# The XNOR equals the XOR with one input inverted. Only its output pin
# name differs, and it is renamed on the instance's last line.
!done && /^ *sg13g2_xor2_1 / {
    sub(/sg13g2_xor2_1/, "sg13g2_xnor2_1")
    inside = 1
}

inside && /\.X\(/ {
    sub(/\.X\(/, ".Y(")
    inside = 0
    done = 1
}

{ print }

END {
    if (!done) {
        print "no sg13g2_xor2_1 instance to change" > "/dev/stderr"
        exit 1
    }
}
