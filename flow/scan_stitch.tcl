set block [ord::get_db_block]
set chain_count 32
set chain_limit 400

# CLOCK DOMAINS
# Each scan flop is traced from its clock pin, through clock gates and buffers,
# back to the clock port.
proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_root [$input getNet]]
            }
        }
    }
    error "no clock port behind net [$net getName]"
}

# A flop whose clock does not pass a second-level gate is clocked late, since the
# tree builder delays that branch to meet the gated registers. Scan data from a
# gated flop into such a flop then needed up to 70 ps of hold delay at FF (run 11).
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc behind_second_gate {inst} {
    set gate [clock_driver [[$inst findITerm CLK] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        return 0
    }
    set parent [clock_driver [[$gate findITerm CLK] getNet]]
    return [expr {$parent ne "" && [string match ICG* [[$parent getMaster] getName]]}]
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    set location [$inst getLocation]
    set late [expr {![behind_second_gate $inst]}]
    dict lappend domains $domain [list [$inst getName] {*}$location $late [$clock_net getName]]
}

# CHAINS PER DOMAIN
# The ring_clk flops take the chains their length needs, at the top port
# indices that the SDCs time on ring_clk. Every other chain goes to clk.
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    error "scan flops on clocks [dict keys $domains], expected clk and ring_clk"
}
set total 0
set allotted {}
dict for {domain flops} $domains {
    incr total [llength $flops]
    dict set allotted $domain [expr {int(ceil([llength $flops] / double($chain_limit)))}]
}
set ring_ports {30 31}
if {[dict get $allotted ring_clk] != [llength $ring_ports]} {
    error "ring_clk needs [dict get $allotted ring_clk] chains, and the SDCs time scan ports $ring_ports on it"
}
dict set allotted clk [expr {$chain_count - [llength $ring_ports]}]
if {[dict get $allotted clk] * $chain_limit < [llength [dict get $domains clk]]} {
    error "$total scan flops need more than $chain_count chains of $chain_limit"
}

# CHAIN ORDER
# The designed clock tree (CLOCK_TREE=designed) takes chains ordered by clock
# group, the released flow chains ordered by placement.
if {$::env(CLOCK_TREE) eq "designed"} {
    # ORDER BY CLOCK GROUP
    # Flops on one gated clock net follow each other in a chain, so that a shift path
    # shares the clock tree down to that gate and sees its own leaf skew only. Across
    # the gates' subtrees, on-chip variation alone cost over 4,000 hold buffers at FF
    # with chains ordered by location (runs record 14). Groups are taken west to east
    # and split where a chain is full. Groups whose clock passes no second-level gate
    # lead their chain, and each group is walked from the flop nearest the last one.
    proc walk {flops x y} {
        set order {}
        while {[llength $flops]} {
            set best 0
            set best_distance inf
            set index 0
            foreach flop $flops {
                set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $flops $best]
            set flops [lreplace $flops $best $best]
            lappend order $flop
            lassign [lrange $flop 1 2] x y
        }
        return $order
    }

    set chains {}
    dict for {domain flops} $domains {
        set count [dict get $allotted $domain]
        set groups {}
        foreach flop $flops {
            dict lappend groups [lindex $flop 4] $flop
        }
        set ranked {}
        dict for {net members} $groups {
            set x 0.0
            foreach flop $members {
                set x [expr {$x + [lindex $flop 1]}]
            }
            lappend ranked [list [expr {$x / [llength $members]}] $members]
        }
        set sequence {}
        set x 0
        set y 0
        foreach group [lsort -real -index 0 $ranked] {
            set order [walk [lindex $group 1] $x $y]
            lappend sequence {*}$order
            lassign [lrange [lindex $order end] 1 2] x y
        }
        set size [llength $sequence]
        for {set c 0} {$c < $count} {incr c} {
            set first [expr {$c * $size / $count}]
            set last [expr {($c + 1) * $size / $count - 1}]
            set late {}
            set early {}
            foreach flop [lrange $sequence $first $last] {
                if {[lindex $flop 3]} {
                    lappend late $flop
                } else {
                    lappend early $flop
                }
            }
            set order {}
            foreach flop [concat $late $early] {
                lappend order [lindex $flop 0]
            }
            set centre [lindex $sequence [expr {($first + $last) / 2}] 1]
            lappend chains [list [expr {$domain ne "clk"}] $centre $domain $order]
        }
    }
} else {
    # ORDER BY PLACEMENT
    # A domain is cut into vertical strips of equal flop count, one chain each. A
    # chain climbs the left half of its strip and comes down the right half, so both
    # ends lie near the scan ports on the south edge. The late-clocked flops of a
    # strip lead its chain, bottom to top, so that no scan path runs from an early
    # clock into a late one.
    set chains {}
    dict for {domain flops} $domains {
        set count [dict get $allotted $domain]
        set flops [lsort -integer -index 1 $flops]
        set size [llength $flops]
        for {set c 0} {$c < $count} {incr c} {
            set first [expr {$c * $size / $count}]
            set last [expr {($c + 1) * $size / $count - 1}]
            set strip [lrange $flops $first $last]
            set late {}
            set early {}
            foreach flop $strip {
                if {[lindex $flop 3]} {
                    lappend late $flop
                } else {
                    lappend early $flop
                }
            }
            if {![llength $early]} {
                set early $late
                set late {}
            }
            set half [expr {[llength $early] / 2}]
            set up [lsort -integer -index 2 [lrange $early 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 2 [lrange $early $half end]]
            set order {}
            foreach flop [concat [lsort -integer -index 2 $late] $up $down] {
                lappend order [lindex $flop 0]
            }
            set centre [lindex $strip [expr {[llength $strip] / 2}] 1]
            lappend chains [list [expr {$domain ne "clk"}] $centre $domain $order]
        }
    }
}
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# STITCH
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Tie-offs and buffers left without a load by a moved port are removed.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

set table [open $build/scan_chains.tsv w]
puts $table "chain\tdomain\tstage\tinstance\tpolarity"
set index 0
foreach chain $chains {
    lassign [lrange $chain 2 3] domain order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan port $index missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    set stage 0
    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        puts $table "$index\t$domain\t$stage\t$name\t[expr {$stage % 2}]"
        set previous [output_net $block [$inst findITerm QN] "scan_chain_${index}_$stage"]
        incr stage
    }
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL"} {
        remove_dead_driver $tie_net
    }
    puts $table "$index\t$domain\t$stage\tscan_out\[$index\]\t[expr {$stage % 2}]"
    puts [format "Scan chain %2d: %-8s %4d flops" $index $domain [llength $order]]
    incr index
}
close $table
