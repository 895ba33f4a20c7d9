# reStructuredText tables and headings for the project's reports

# Simple table
proc write_table {channel headings rows} {
    set widths [lmap heading $headings {string length $heading}]
    foreach cells $rows {
        set widths [lmap width $widths cell $cells {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    foreach cells [list $headings {*}$rows] {
        set line {}
        foreach width $widths cell $cells {
            lappend line [format "%-*s" $width $cell]
        }
        puts $channel [string trimright [join $line "  "]]
        if {$cells eq $headings} {
            puts $channel $rule
        }
    }
    puts $channel $rule
}

proc write_heading {channel text character} {
    puts $channel ""
    puts $channel $text
    puts $channel [string repeat $character [string length $text]]
    puts $channel ""
}
