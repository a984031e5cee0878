# ============================================================================
# pnr_hooks.tcl
# Place-and-route tool's own options and reports
# ============================================================================

# Sourced by the layout stages after their settings. What stands here names
# options or commands that only this tool has.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder spends skew on timing unless it is bounded, and builds
# with buffers alone, so that a pin moved up one level keeps its polarity.
set tree_options [list -max_skew $tree_max_skew -no_inverters]

# Mean rising arrival of clk at a pin in one scene, "" where clk does not
# rise there
proc clock_arrival {pin scene {which mean}} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    if {$which eq "late"} {
        return $late
    }
    expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------------
# Routing and extraction
# ----------------------------------------------------------------------------
set route_options [list -droute_time_limit $route_time_limit]

# The extractor refuses nets whose metal does not reach every pin, as the
# chip's ports on the pads' bond pins; for timing they only warn.
set extract_options [list -for_timing]
