# Antenna diodes at the SRAMs' edges
#
# The SRAM's LEF gives each input pin a gate area and the metal of the
# pin's own shape, but not the macro's wire behind the pin, which the GDS
# holds and counts against the technology LEF's antenna ratio of 200. And
# an SRAM output's driver joins the net only at the pin's layer, so the lower metal
# towards each gate that it drives has no driver under it while it is
# etched. check_antennas therefore passes nets whose ratio in the GDS is
# over the limit, counted with a diode or driver only from the metal that
# joins it (scripts/antenna_check.sh), and which nets those are moves with
# every route. So each SRAM input and each gate that an SRAM output drives
# gets an sg13g2_antennanp beside it, unless a diode or a standard cell that
# drives the net is already within 30 um of the pin. A driver's output
# diffusion protects the gate as a diode does, and most SRAM inputs here are
# tied, each by its own tie cell beside the pin.
#
# add_macro_diodes adds what is missing, so that it can run again after a
# stage that changes these nets (the kit-update ECO). A diode keeps the name
# of the pin that it was added for (property macro_diode_pin), so that a pin
# whose diode could only be legalized beyond reach gets no second one. A new
# diode is put just outside the SRAM's pin keep-out, or on the gate's cell,
# and the caller legalizes it with every other cell locked and routes its
# net again. The caller defines report_line. Returns the number of diodes
# added.

set macro_diode_master sg13g2_antennanp
set macro_diode_reach 30.0

# Centres in microns
proc iterm_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins that need a diode beside them: every connected SRAM input, and every
# standard-cell input on a net that an SRAM output drives
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::macro_diode_master} continue
                    if {[[$load getMTerm] getIoType] eq "INPUT"} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

# Distance from the pin to the nearest diode of its net or standard cell
# that drives it
proc nearest_protection {iterm} {
    lassign [iterm_centre $iterm] x y
    set nearest 1e30
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getName] ne $::macro_diode_master && ![$other isOutputSignal]} continue
        lassign [inst_centre $inst] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# The name of a pin, which a diode added for it keeps as a property
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Whether a diode of the pin's net was added for this pin
proc has_own_diode {iterm} {
    set name [pin_name $iterm]
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
        set property [odb::dbStringProperty_find $inst macro_diode_pin]
        if {$property ne "NULL" && [$property getValue] eq $name} {
            return 1
        }
    }
    return 0
}

# A place for a pin's diode: outside the SRAM's edge that holds the pin, past
# its 4 um pin keep-out, or on the gate's own cell
proc diode_location {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    lassign [iterm_centre $iterm] x y
    if {![[$inst getMaster] isBlock]} {
        return [list $x $y]
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    set gap 6.0
    set edges [list \
        [list [expr {$y - $y_min}] $x [expr {$y_min - $gap}]] \
        [list [expr {$y_max - $y}] $x [expr {$y_max + $gap}]] \
        [list [expr {$x - $x_min}] [expr {$x_min - $gap}] $y] \
        [list [expr {$x_max - $x}] [expr {$x_max + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    return [list $x $y]
}

proc add_macro_diodes {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "no master $::macro_diode_master"
    }
    # Every pin is judged on the cells as they were placed before this call,
    # since a new diode moves when it is legalized
    set pins [macro_diode_pins]
    set needed {}
    set beside 0
    foreach iterm $pins {
        if {[nearest_protection $iterm] <= $::macro_diode_reach || [has_own_diode $iterm]} {
            incr beside
        } else {
            lappend needed $iterm
        }
    }
    set added 0
    set index 0
    foreach iterm $needed {
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        lassign [diode_location $iterm] x y
        $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        odb::dbStringProperty_create $diode macro_diode_pin [pin_name $iterm]
        incr added
    }
    report_line "SRAM inputs and gates that SRAM outputs drive: [llength $pins]; with a diode or driver within $::macro_diode_reach um or a diode of their own: $beside; diodes added: $added"
    return $added
}

# Distance of each such pin to the nearest diode or standard-cell driver of
# its net, after legalization: the worst and the pins beyond reach
proc report_macro_diodes {} {
    set worst 0.0
    set worst_pin ""
    set missing {}
    foreach iterm [macro_diode_pins] {
        set nearest [nearest_protection $iterm]
        if {$nearest > $::macro_diode_reach} {
            lappend missing [pin_name $iterm]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_pin [pin_name $iterm]
        }
    }
    report_line [format "farthest diode or driver from its pin: %.1f um (%s); pins with none within %.0f um: %d %s" \
        $worst $worst_pin $::macro_diode_reach [llength $missing] [lrange $missing 0 9]]
    return [llength $missing]
}
