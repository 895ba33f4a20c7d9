# Kit-update ECO held against the frozen database: no banned cell, no SRAM moved
# openroad -exit scripts/check_eco.tcl, with ECO_DATABASE (default
# build/eco/final/dcr_bank.odb) and FROZEN_DATABASE (default
# build/flow/final/dcr_bank.odb) in the environment, from the project's root.
# Exits 1 on any miss that tb/pending does not list.

set eco_database build/eco/final/dcr_bank.odb
set frozen_database build/flow/final/dcr_bank.odb
foreach {name variable} {ECO_DATABASE eco_database FROZEN_DATABASE frozen_database} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
foreach database [list $eco_database $frozen_database] {
    if {![file exists $database]} {
        error "no database $database"
    }
}
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set banned_cells {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set eco [load $eco_database]
set frozen [load $frozen_database]

# Each miss has a key. A key listed in tb/pending is a known, open miss:
# it is printed but does not fail the check.
set pending {}
if {![file exists tb/pending]} {
    error "no pending list tb/pending"
}
set channel [open tb/pending]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(eco\.\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $channel
set misses 0
proc miss {key text} {
    global misses pending
    if {$key in $pending} {
        puts "OPEN ($key, tb/pending): $text"
        return
    }
    puts "MISS ($key): $text"
    incr misses
}

# Banned cells
set left [dict create]
foreach inst [$eco getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned_cells} {
        dict lappend left $master [$inst getName]
    }
}
dict for {master names} $left {
    miss eco.banned_cells "[llength $names] instances of $master, such as [lrange $names 0 2]"
}
puts "banned cells left: [llength [concat {*}[dict values $left]]]"

# SRAM places and orientations
set srams 0
foreach inst [$frozen getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    incr srams
    set name [$inst getName]
    set was "[$inst getLocation] [$inst getOrient]"
    set now [$eco findInst $name]
    if {$now eq "NULL" || [[$now getMaster] getName] ne $sram_master} {
        miss eco.sram_places "$name is no $sram_master in the ECO database"
    } elseif {"[$now getLocation] [$now getOrient]" ne $was} {
        miss eco.sram_places "$name was at $was, is at [$now getLocation] [$now getOrient]"
    }
}
foreach inst [$eco getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$frozen findInst [$inst getName]] eq "NULL"} {
        miss eco.sram_places "[$inst getName] is not in the frozen database"
    }
}
if {$srams == 0} {
    miss eco.sram_places "the frozen database holds no $sram_master"
}
puts "SRAMs compared: $srams"

if {$misses} {
    puts "ECO CHECK FAIL: $misses misses"
    exit 1
}
puts "ECO CHECK PASS"
