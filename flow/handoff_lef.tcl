# ============================================================================
# handoff_lef.tcl
# Abstract of the chip for integration
# ============================================================================

source flow/settings.tcl
source flow/handoff_stage.tcl

read_db $handoff_db.odb

set block      [ord::get_db_block]
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The signal ports sit on the pads' bond pins, and the supplies have no port.
# Each supply pad gets a pin of its net on its own bond pin, the TopMetal2
# shape on the pad's outer edge, in this session only. The abstract then
# holds every pad, and not the core grid as supply pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_POWER"} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne $bond_layer || [$box yMin] != 0} {
                    continue
                }
                set port [$block findBTerm [$net getName]]
                if {$port eq "NULL"} {
                    set port [odb::dbBTerm_create $net [$net getName]]
                    $port setIoType INOUT
                    $port setSigType [$net getSigType]
                }
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $shape
                set bond_pin [odb::dbBPin_create $port]
                odb::dbBox_create $bond_pin $bond_layer \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $bond_pin setPlacementStatus FIRM
            }
        }
    }
}

# As many pin shapes as pads, signal and supply
set pad_count 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD_* $type] && $type ne "PAD_SPACER"} {
        incr pad_count
    }
}
set pin_count 0
foreach port [$block getBTerms] {
    incr pin_count [llength [$port getBPins]]
}
if {$pin_count != $pad_count} {
    error "$pin_count pad pins for $pad_count pads"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole die, since nothing may be
# routed across the chip.
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
