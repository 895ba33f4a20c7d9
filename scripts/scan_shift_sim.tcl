# Scan chains of a database, traced from scan_in to scan_out
# Writes the simulator arguments of each chain: its length in flops and
# whether it inverts, through buffers, delay cells and inverters.

set database $::env(DATABASE)
set chains_file $::env(CHAINS)
read_db $database
set block [ord::get_db_block]

# Scan inputs and the chain's own output that a net reaches through buffers
proc scan_successors {net parity chain} {
    set found {}
    set frontier [list [list $net $parity]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] wire parity
        set frontier [lrange $frontier 1 end]
        foreach bterm [$wire getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list end $parity]
            }
        }
        foreach iterm [$wire getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list $inst $parity]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master] && $pin eq "A"} {
                lappend frontier [list [[$inst findITerm X] getNet] $parity]
            } elseif {[regexp {^sg13g2_inv_\d+$} $master] && $pin eq "A"} {
                lappend frontier [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            }
        }
    }
    return $found
}

set output [open $chains_file w]
for {set chain 0} {$chain < 8} {incr chain} {
    set found [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 $chain]
    set length 0
    while {1} {
        if {[llength $found] != 1} {
            error "chain $chain after $length flops reaches [llength $found] scan inputs or outputs"
        }
        lassign [lindex $found 0] flop inverted
        if {$flop eq "end"} break
        incr length
        if {$length > 5000} {
            error "chain $chain does not end"
        }

        # The chain goes on from Q, or from Q_N where Q leads to no scan input
        set found {}
        set q [[$flop findITerm Q] getNet]
        if {$q ne "NULL"} {
            set found [scan_successors $q $inverted $chain]
        }
        set q_n [$flop findITerm Q_N]
        if {![llength $found] && $q_n ne "NULL" && [$q_n getNet] ne "NULL"} {
            set found [scan_successors [$q_n getNet] [expr {!$inverted}] $chain]
        }
    }
    puts $output "+length$chain=$length +inverted$chain=$inverted"
    puts "scan chain $chain: $length flops, inverted $inverted"
}
close $output
