# Drivers over the kit's fanout limit of 8
# Antenna diodes are left out, as sign-off leaves them out: the router's
# sg13g2_antennanp cells on a net are no loads of its driver.
proc report_fanout_violators {file} {
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > 8} {
            lappend lines [format "%-50s %d loads" [$net getName] $loads]
        }
    }
    set report [open $file a]
    puts $report "nets over a fanout of 8, antenna diodes aside: [llength $lines]"
    foreach line $lines {
        puts $report $line
    }
    close $report
}
