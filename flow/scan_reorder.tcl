# Garcinia-CTX scan order by clock leaf

source [file dirname [info script]]/scan_trace.tcl

# follow a net forward through buffers and inverters to the load that leads to a scan output
# Returns the pin or port on the net itself, which is what moves to the new last flop.
proc scan_out_load {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set frontier [list [[$inst findITerm Y] getNet]]
        set seen 0
        while {[llength $frontier] && [incr seen] < 64} {
            set next [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach bterm [$next getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list iterm $iterm]
                }
            }
            foreach load [$next getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
                    lappend frontier [[$cell findITerm Y] getNet]
                }
            }
        }
    }
    error "scan reorder: no path from [$net getName] to $port"
}

# trace each chain as it was stitched after placement
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set step [next_flop $net]
        if {$step eq ""} {
            error "scan reorder: chain $chain breaks after [llength $members] flops"
        }
        lassign $step kind object
        if {$kind eq "port"} {
            break
        }
        lappend members $object
        set net [[$object findITerm QN] getNet]
    }
    lappend chains $members
}

# order each chain by leaf, leaves in the order of their mean place along the chain
# A leaf's flops keep their order among themselves, and a synchronizer's second stage stays
# right behind its first, in the leaf of the first.
set changed 0
set crossings_before 0
set crossings_after 0
set new_chains {}
foreach members $chains {
    set groups {}
    set positions {}
    set index 0
    set previous ""
    foreach flop $members {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && [string match *_sync.second_q* [$flop getName]]} {
            set leaf [[[$previous findITerm CLK] getNet] getName]
        }
        dict lappend groups $leaf $flop
        dict lappend positions $leaf $index
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
            incr crossings_before
        }
        set previous $flop
        incr index
    }
    set leaves {}
    dict for {leaf places} $positions {
        lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $leaves] {
        lappend ordered {*}[dict get $groups [lindex $entry 0]]
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        if {[[[lindex $ordered $i-1] findITerm CLK] getNet] ne [[[lindex $ordered $i] findITerm CLK] getNet]} {
            incr crossings_after
        }
    }
    if {$ordered ne $members} {
        incr changed
    }
    lappend new_chains $ordered
}

# rewire each chain in its new order
# Each scan input moves onto the output net of the flop now ahead of it, and the scan output's
# load moves onto the output net of the new last flop. Buffers left driving nothing are removed.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set ordered [lindex $new_chains $chain]
    if {$members eq $ordered} {
        continue
    }
    set head [[[lindex $members 0] findITerm SI] getNet]
    lassign [scan_out_load [[[lindex $members end] findITerm QN] getNet] "scan_out\[$chain\]"] kind tail
    set net $head
    foreach flop $ordered {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
}
set removed 1
set buffers_removed 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr buffers_removed
            set removed 1
        }
    }
}
puts "scan reorder: $changed chains reordered by clock leaf, scan hops across leaves $crossings_before before\
    and $crossings_after after, $buffers_removed buffers left idle removed"
write_scan_chains $out_dir/scan_chains.txt "scan reorder"
