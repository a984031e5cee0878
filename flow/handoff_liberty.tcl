# ============================================================================
# handoff_liberty.tcl
# Timing model of the chip at one corner
# ============================================================================

source flow/handoff_corner.tcl

set model $::env(VIEW)

# ----------------------------------------------------------------------------
# Functional timing on extracted wires
# ----------------------------------------------------------------------------
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $model

# ----------------------------------------------------------------------------
# Operating conditions
# ----------------------------------------------------------------------------
# The model carries only the nominal point of the first library read. It
# must be the corner's own, or other views were read. A named operating
# point is added for tools that select corners by name.
regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts fraction minus degrees
set voltage     $volts.$fraction
set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]

set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage : ([-0-9.]+);} $text -> nominal_voltage]
    || ![regexp {nom_temperature : ([-0-9.]+);} $text -> nominal_temperature]
    || abs($nominal_voltage - $voltage) > 1e-6
    || abs($nominal_temperature - $temperature) > 1e-6} {
    error "$model is not at $voltage V and $temperature C"
}

set conditions [join [list \
    "  operating_conditions ($corner) \{" \
    "    process : 1.0;" \
    "    voltage : $voltage;" \
    "    temperature : $temperature;" \
    "    tree_type : balanced_tree;" \
    "  \}" \
    "  default_operating_conditions : $corner;"] "\n"]
regsub {(\n *nom_voltage : [-0-9.]+;)} $text "\\1\n\n$conditions" text

set file [open $model w]
puts -nonewline $file $text
close $file

# The edited model must still read
read_liberty $model
