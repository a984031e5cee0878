# ============================================================================
# scan_clocks.tcl
# Clock tree that drives a flop
# ============================================================================

# A clock net is followed back through buffers, inverters and clock gates to
# the pad or the test multiplexer that drives it. The name of that pad or
# multiplexer names the tree.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] || [string match *_mux* $name]} {
            return $name
        }
        set input "NULL"
        foreach pin {A CLK} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set input [$term getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            return $name
        }
        set net $input
    }
    return ""
}
