# Clock tree balanced on the routed database's extracted parasitics

set ::clock_tree_built 1
set stage_input build/flow/route.odb
source flow/open.tcl
set report_file build/flow/clock_balance.txt
set prefix clock_balance
source flow/routed_edit.tcl
source flow/routed_clock.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set report [open $report_file w]
puts $report "input $stage_input"
close $report

# Passes of balancing, each measured on a fresh extraction of the routed
# result of the one before. Within a pass the edited and new nets carry no
# fresh parasitics: in the first routed build a buf_1 ahead of a buf_16 head
# added 0.20 to 0.25 ns against the 0.15 ns that the session saw, so each
# pass is routed and extracted before the next is judged. The edits go to
# the database directly, and no repair follows in this stage (within one
# session the resizer refuses to work after such edits, EST-0104). Antennas
# are left to the post-route stage's repair rounds.
#
# At most 50 buffers in the clk tree may serve delay alone, the SRAM taps'
# included. The axi_clk tree has 1,163 registers at five levels and came out
# of routing in the first 1.1 build with a spread of 0.216 ns, within the
# bound unaided.
set target 0.25
set delay_budget [expr {50 - [llength [get_cells -quiet sram_clock_delay_*]]}]
set ::delay_index 0
set database $stage_input
set violations 0

# Each pass's database is kept apart, and the one whose extraction reads the
# narrowest spread is the stage's result: in the first build of release 1.2
# the third pass's two resizes and its reroute took the spread from 0.365 to
# 0.399 ns, and the stage had kept the last.
set results {}
for {set pass 0} {$pass < 3} {incr pass} {
    extract $database build/flow/clock_balance_$pass
    save_state
    global_route -start_incremental
    set resized 0
    set inserted 0
    for {set round 0} {$round < 2} {incr round} {
        lassign [balance_round clk clk_tree $target $delay_budget] round_resized round_inserted spread
        if {$round == 0} {
            set report [open $report_file a]
            puts $report [format "pass %d: clk spread %.3f ns at the slow corner, extracted" $pass $spread]
            close $report
            lappend results [list $spread $database $violations]
        }
        incr resized $round_resized
        incr inserted $round_inserted
        if {$round_resized + $round_inserted == 0} break
    }
    set report [open $report_file a]
    puts $report "pass $pass: $resized tree buffers made larger, $inserted delay buffers"
    close $report
    if {$resized + $inserted == 0} {
        global_route -end_incremental
        break
    }
    set violations [legalize_and_route 0]
    set database build/flow/balanced_[expr {$pass + 1}].odb
    write_db $database
}
if {$pass == 3} {
    extract $database build/flow/clock_balance_$pass
    lassign [balance_round clk clk_tree 10.0 0] resized inserted spread
    set report [open $report_file a]
    puts $report [format "after pass 2: clk spread %.3f ns at the slow corner, extracted" $spread]
    close $report
    lappend results [list $spread $database $violations]
}
lassign [lindex [lsort -real -index 0 $results] 0] spread database violations
file copy -force $database build/flow/balanced.odb
set report [open $report_file a]
puts $report [format "kept %s, clk spread %.3f ns" $database $spread]
close $report

# Delay buffers of the kept database
set kept [odb::dbDatabase_create]
odb::read_db $kept build/flow/balanced.odb
set balancing 0
set taps 0
foreach inst [[[$kept getChip] getBlock] getInsts] {
    if {[string match clk_tree_delay_* [$inst getName]]} {
        incr balancing
    } elseif {[string match sram_clock_delay_* [$inst getName]]} {
        incr taps
    }
}
set report [open $report_file a]
puts $report "delay buffers in the clk tree: $balancing of the balancing, $taps of the SRAM taps"
close $report
puts [exec cat $report_file]
if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
