# ============================================================================
# check_macro_clocks.tcl
# Functional and BIST clocks of every SRAM on one net
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set netlist $::env(MACRO_NETLIST)
if {![file readable $netlist]} {
    puts "MISSING netlist $netlist"
    exit 1
}
read_verilog $netlist
link_design $top

# Macro count by master, as pairs of name and count
array set expected $::env(MACRO_COUNTS)
foreach master [array names expected] {
    set found($master) 0
}

# ----------------------------------------------------------------------------
# Clock pins of each macro
# ----------------------------------------------------------------------------
# The tree builder takes each clock pin of a macro as a sink of its own, so
# a macro whose two pins land on different leaves would see BIST and
# functional clocks with different arrival times.
set misses 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
        continue
    }
    if {![info exists expected($master)]} {
        puts "MISS [$inst getName]: macro $master is not expected"
        incr misses
        continue
    }
    incr found($master)

    set names {}
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend names "(none)"
        } else {
            lappend names [[$iterm getNet] getName]
        }
    }
    lassign $names clock_net bist_net
    if {$clock_net eq "(none)" || $clock_net ne $bist_net} {
        puts "MISS [$inst getName]: A_CLK on $clock_net, A_BIST_CLK on $bist_net"
        incr misses
    } else {
        puts "clock [$inst getName]: $clock_net"
    }
}

# ----------------------------------------------------------------------------
# Macro count
# ----------------------------------------------------------------------------
set total 0
foreach master [lsort [array names expected]] {
    incr total $found($master)
    puts [format "macros %-34s %3d of %3d" $master $found($master) $expected($master)]
    if {$found($master) != $expected($master)} {
        puts "MISS $master: $found($master) in the netlist, $expected($master) expected"
        incr misses
    }
}
if {$total == 0} {
    puts "MISS no macro in $netlist"
    incr misses
}

if {$misses > 0} {
    puts "macro clocks FAIL: $misses misses"
    exit 1
}
puts "macro clocks PASS: $total macros"
