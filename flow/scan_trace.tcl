# Garcinia-CTX scan chain trace

# find the next flop or scan output of a chain
proc next_flop {net} {
    # Search through buffers and inverter pairs, since a QN net may feed functional buffers
    # beside the hold buffers of the scan path, and timing repair rebuffers with inverters.
    set found {}
    set nets [list $net]
    set seen 0
    while {[llength $nets] && [incr seen] < 256} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# write each chain's length and ends, tracing it from its scan input
proc write_scan_chains {path label} {
    global block scan_chain_count
    set chain_file [open $path w]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while {1} {
            set step [next_flop $net]
            if {$step eq ""} {
                error "$label: chain $chain breaks after [llength $members] flops"
            }
            lassign $step kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    error "$label: chain $chain ends on $object"
                }
                break
            }
            lappend members $object
            set net [[$object findITerm QN] getNet]
        }
        puts $chain_file "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        puts "$label: chain $chain has [llength $members] flops"
    }
    close $chain_file
}
