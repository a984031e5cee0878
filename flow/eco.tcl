# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/route/$top.odb
set ::clock_tree_built 1
set timing_modes $all_modes
source flow/corners.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

proc violations {delay bound} {
    set count 0
    foreach scene [sta::scenes] {
        incr count [llength [find_timing_paths -scenes [$scene name] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]]
    }
    return $count
}

# The chip's ports sit on the pads' bond pins with no wire between, which the
# extractor can count as open.
extract_parasitics -ext_model_file $rules {*}$extract_options
# Hold is mended up to a small margin, since sign-off's extraction has read
# hold up to 0.02 ns worse than this one.
set setup_misses [violations max -0.0005]
set hold_misses  [violations min $eco_hold_margin]
puts "ECO: $setup_misses setup violations and $hold_misses hold slacks under $eco_hold_margin ns on extracted wires"
file mkdir $flow_dir/eco

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only nets whose pins change are routed again. Every other wire stays.
proc placed_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Wires of every net on a cell that is new, resized or moved go, and the
# router draws them again.
proc drop_changed_wires {before} {
    set block   [ord::get_db_block]
    set after   [placed_state]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $touched]
}

proc route_again {} {
    global flow_dir route_seed route_options
    detailed_route \
        -output_drc           $flow_dir/eco/violations.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    Metal5 \
        -or_seed              $route_seed \
        {*}$route_options
}

if {$setup_misses || $hold_misses} {
    set before [placed_state]

    global_route -start_incremental
    if {$setup_misses} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {$hold_misses} {
        repair_hold $eco_hold_margin
    }
    detailed_placement
    set touched [drop_changed_wires $before]
    global_route -end_incremental
    puts "ECO: $touched nets routed again"

    if {$touched} {
        route_again

        # A net routed again can break an antenna rule, as a hold buffer's
        # input did in R23. It gets a diode, and the router draws the nets
        # that the repair changed.
        if {[check_antennas] > 0} {
            set before [placed_state]
            global_route -start_incremental
            repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
            detailed_placement
            global_connect
            set touched [drop_changed_wires $before]
            global_route -end_incremental
            puts "ECO: $touched nets routed again for antenna diodes"
            route_again
        }
    }
}
check_antennas -report_file $flow_dir/eco/antennas.txt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/eco/$top.odb
write_def $flow_dir/eco/$top.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules {*}$extract_options
source flow/report.tcl
report_stage $flow_dir/eco
report_clock_tree $flow_dir/eco func_slow
report_clock_latency -digits 3 > $flow_dir/eco/latency.txt
report_clock_skew -digits 3 > $flow_dir/eco/skew.txt
