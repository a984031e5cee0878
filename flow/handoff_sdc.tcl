# ============================================================================
# handoff_sdc.tcl
# Flat constraints of one mode on the final design
# ============================================================================

source flow/handoff_corner.tcl

set constraints $::env(VIEW)

read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc $constraints

# ----------------------------------------------------------------------------
# Library cells
# ----------------------------------------------------------------------------
# The writer names library cells by the library of the corner read here.
# Their library is widened to any, so that the file serves every corner.
set file [open $constraints]
set text [read $file]
close $file

regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text

set file [open $constraints w]
puts -nonewline $file $text
close $file

# The edited file must still read
read_sdc $constraints
