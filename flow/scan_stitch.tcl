# Garcinia-CTX scan stitch

# follow a net back through buffers and inverters to the pin or port that drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list pin $inst]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return {}
}

# collect the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# keep each reset synchronizer's two stages together, the first ahead of the second
# A chain may then never end on a first stage, whose output must reach only the second.
set first_stages {}
foreach flop $scan_flops {
    set origin [source_of [[$flop findITerm D] getNet]]
    if {[lindex $origin 0] eq "port" && [lindex $origin 1] in {rst_n ctl_rst_n}} {
        dict set first_stages $flop {}
    }
}
set second_stage {}
foreach flop $scan_flops {
    set origin [source_of [[$flop findITerm D] getNet]]
    if {[lindex $origin 0] eq "pin" && [dict exists $first_stages [lindex $origin 1]]} {
        dict set second_stage [lindex $origin 1] $flop
    }
}
dict for {first -} $first_stages {
    if {![dict exists $second_stage $first]} {
        error "scan stitch: synchronizer [$first getName] has no second stage"
    }
}

# take the flops in units, a synchronizer's two stages making one unit
set units {}
foreach flop $scan_flops {
    if {[lsearch -exact [dict values $second_stage] $flop] >= 0} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
        lappend members [dict get $second_stage $flop]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $members]
}

# cut the die into one column a chain, each with the same number of flops
# Each chain runs down the west half of its column and back up the east half, so that both of
# its ends lie near the north edge, where the scan ports are.
set total [llength $scan_flops]
set columns {}
set column {}
set counted 0
foreach unit [lsort -integer -index 0 $units] {
    lappend column $unit
    incr counted [llength [lindex $unit 2]]
    if {$counted >= ([llength $columns] + 1) * $total / $scan_chain_count} {
        lappend columns $column
        set column {}
    }
}
if {[llength $column]} {
    lappend columns $column
}
if {[llength $columns] != $scan_chain_count} {
    error "scan stitch: [llength $columns] columns for $scan_chain_count chains"
}

# wire each chain from its scan input to its scan output
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set column [lindex $columns $chain]
    set middle [lindex [lsort -integer -index 0 $column] [expr {[llength $column] / 2}] 0]
    set down {}
    set up {}
    foreach unit $column {
        if {[lindex $unit 0] < $middle} { lappend down $unit } else { lappend up $unit }
    }
    set members {}
    foreach unit [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]] {
        lappend members {*}[lindex $unit 2]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # take scan_out off its tie cell and hang it on the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts $chain_file "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $chain_file
puts "scan stitch: $total flops in $scan_chain_count chains, [dict size $first_stages] synchronizers kept whole"
