# Nets that join two or more pins and have no routed wire. flow/eco_apply.tcl and flow/final.tcl stop
# on any: a routed database must hold no open signal net.
proc unwired_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
proc require_wired {block where} {
    set names [unwired_nets $block]
    if {[llength $names] > 0} {
        error "$where: [llength $names] nets of two or more pins have no wire: [lrange $names 0 9]"
    }
    puts "$where: every net of two or more pins has a wire"
}
