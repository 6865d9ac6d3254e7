source [file dirname [info script]]/common.tcl

# A second pass repairs what the first pass's own re-route left, on its database.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
read_db $build/$eco_from.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# EXTRACTION
# extract_parasitics drops the router's patch wires from the database in memory,
# and the router then finds a min-area violation at nearly every via of the
# untouched nets. The routed database is extracted in a session of its own.
set extraction $build/${eco}_extract.tcl
set handle [open $extraction w]
puts $handle "set_thread_count $::env(THREADS)"
puts $handle "read_db $build/$eco_from.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $handle "write_spef $build/${eco}_input.spef"
close $handle
exec openroad -no_init -exit $extraction >@ stdout 2>@ stderr
read_spef -corner slow $build/${eco}_input.spef
read_spef -corner fast $build/${eco}_input.spef

# PORT BUDGETS
# The port delays count from the register nearest the mean clock arrival, so the
# SDC is read once the routed parasitics are in, as sign-off does. Read before
# them, the choice rested on zero wire delay, and t_ port paths read 10 ps kinder
# than sign-off (run 11). The SPEF is read again for the SDC's port loads.
read_constraints $flow_dir/dcu_func.sdc
read_spef -corner slow $build/${eco}_input.spef
read_spef -corner fast $build/${eco}_input.spef

proc clock_pin_slews {} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict set slews $pin [get_property $pin slew_max]
    }
    return $slews
}

proc timing_summary {title} {
    set worst_clock_slew [tcl::mathfunc::max {*}[dict values [clock_pin_slews]]]
    set lines [list $title]
    lappend lines [format "  %-36s %10.1f" "setup WNS, slow (ps)" [worst_slack -corner slow -max]]
    lappend lines [format "  %-36s %10.1f" "setup TNS, slow (ps)" [total_negative_slack -corner slow -max]]
    lappend lines [format "  %-36s %10.1f" "hold WNS, fast (ps)" [worst_slack -corner fast -min]]
    lappend lines [format "  %-36s %10.1f" "hold WNS, slow (ps)" [worst_slack -corner slow -min]]
    lappend lines [format "  %-36s %10d" "max slew violations" [sta::max_slew_violation_count]]
    lappend lines [format "  %-36s %10.1f" "worst register clock slew (ps)" $worst_clock_slew]
    return [join $lines \n]
}

set report $build/reports/${eco}_timing.txt
set handle [open $report w]
puts $handle [timing_summary "before ECO, routed parasitics"]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${eco}_before_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${eco}_before_hold_paths.txt

# NET SIGNATURES
# A net whose pins change or move loses its wires before routing, so every signal
# net is described by its pins with their cells, places and orientations.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set signatures_before [net_signatures $block]

# As in the route stage, scan_en is left free for hold repair. Its setup is cut
# because it is constant 0 in func and timed in shift mode at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
global_route -start_incremental

# CLOCK LEAF SPLIT
# Sign-off holds register clock pins to 60 ps at TT, and only SS and FF are loaded
# here; on the routed tree SS reads 5 to 8% above TT. A leaf with a register
# clock pin over 58 ps at SS is split: a copy of its buffer, fed from the same
# parent net, takes the sinks of the far group. A larger driver does not help,
# since the slew at the far pins comes from the leaf wire. The two groups are
# found by two-means with one centre held at the buffer.
set clock_slew_split 58
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
set split_nets {}
dict for {pin slew} [clock_pin_slews] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$slew > $clock_slew_split && (![dict exists $split_nets $net] || $slew > [dict get $split_nets $net])} {
        dict set split_nets $net $slew
    }
}
proc place_at {inst centre} {
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $centre 0] - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $centre 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
proc centroid {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# A leaf whose sinks all lie nearer the far centre than the buffer only has its
# buffer moved to them. Otherwise each buffer goes to the centre of its group.
set moved {}
set split_count 0
dict for {net slew} $split_nets {
    set driver_pin [leaf_driver $net]
    set driver [$driver_pin getInst]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
        error "clock leaf [$net getName] ([format %.1f $slew] ps) is driven by [$master getName], which is not a buffer"
    }
    set origin [inst_centre $driver]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver_pin} {
            lappend sinks $iterm [inst_centre [$iterm getInst]]
        }
    }
    set far $origin
    foreach {iterm place} $sinks {
        if {[distance $place $origin] > [distance $far $origin]} {
            set far $place
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set far_sinks {}
        set far_places {}
        set near_places {}
        foreach {iterm place} $sinks {
            if {[distance $place $far] < [distance $place $origin]} {
                lappend far_sinks $iterm
                lappend far_places $place
            } else {
                lappend near_places $place
            }
        }
        set far [centroid $far_places]
    }
    lappend moved [$driver getName]
    if {![llength $near_places]} {
        place_at $driver $far
        puts [format "clock leaf %s (%.1f ps): %s moved %.1f um to its %d sinks" [$net getName] $slew \
            [$driver getName] [expr {[distance $origin $far] / $dbu}] [llength $far_sinks]]
        continue
    }
    incr split_count
    while {[$block findInst clock_split_$split_count] ne "NULL"} {
        incr split_count
    }
    set name clock_split_$split_count
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far_sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    place_at $copy $far
    place_at $driver [centroid $near_places]
    puts [format "clock leaf %s (%.1f ps): %s takes %d of %d sinks, %.1f um away" [$net getName] $slew \
        $name [llength $far_sinks] [expr {[llength $sinks] / 2}] [expr {[distance $origin $far] / $dbu}]]
}
global_connect

# PORT REGISTERS
# Sign-off holds every register on a port path within a band around the mean clk
# arrival at every corner, and the 60 scan chain ends are such registers. The
# tree is balanced on placement estimates and knows only the s_ and t_ inputs, so
# a chain end can be left in a late branch: chain 19's last flop was 40 ps late
# in release 1.2 while the tree stage's estimate put it within 15 ps. On the
# extracted tree, a register more than port_late ps after the mean at either
# corner moves to the input net of its leaf buffer, which takes one stage out.
set port_late 20.0
proc port_register_names {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[regexp {^(clk|ring_clk|scan_en|rst_n|ring_rst_n|ring_.*)$} [get_full_name $port]]} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set names {}
    foreach path [find_timing_paths -from $inputs -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [[get_property $path endpoint] instance]] 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        dict set names [get_full_name [[get_property $path startpoint] instance]] 1
    }
    return $names
}
set port_names [port_register_names]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set port_moves 0
dict for {pin corners} $clock_pins {
    if {![dict exists $port_names [get_full_name [$pin instance]]]} continue
    set late [tcl::mathfunc::max {*}[dict values [dict map {corner time} $corners {
        expr {($time - [dict get $clock_means $corner]) * 1e12}
    }]]]
    if {$late <= $port_late} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[leaf_driver [$iterm getNet]] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect [[$leaf findITerm A] getNet]
    incr port_moves
    puts [format "port register %s: %.1f ps after the mean, moved ahead of %s" [get_full_name $pin] $late [$leaf getName]]
}
puts "[dict size $port_names] port registers, $port_moves moved"

# REPAIR
# Pin swaps and buffer removal are left out, because they change a net's pins
# without moving or resizing any cell.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 6 -skip_pin_swap -skip_buffer_removal

# repair_timing -hold can leave a few endpoints (RSZ-0064). Each one left gets a
# buffer of its own in front of the endpoint pin.
set endpoints {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 50] {
        dict set endpoints [get_property $path endpoint] 1
    }
}
set count 0
foreach pin [dict keys $endpoints] {
    incr count
    while {[$block findInst eco_hold_$count] ne "NULL"} {
        incr count
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold_$count -net_name eco_hold_$count
    puts "hold buffer eco_hold_$count at [get_full_name $pin]"
}

# LEGALISATION
# Only new and resized cells may move, so every other cell is locked for the
# detailed placer and set free again afterwards.
set locked {}
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$name in $moved || ![dict exists $masters_before $name]
            || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr free
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "$free cells added, resized or moved"

set changed {}
dict for {name signature} [net_signatures $block] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
puts "[llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${eco}_congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that lost its access point
# (DRT-1231). The nets of that pin's cell lose their wires and the route is run
# once more.
proc route_detailed {block report} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
        if {![llength $counts]} {
            error "detailed_route reported no violation count"
        }
        set ::violations [lindex $counts end]
        return 0
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
        error "detailed_route failed: $message"
    }
    foreach {line pin} $pins {
        set name [file dirname $pin]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "detailed_route failed on $pin, which names no instance"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                puts "no access at $pin: [$net getName] to route again"
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return 1
}

if {[route_detailed $block $build/reports/${eco}_drc.rpt]} {
    if {[route_detailed $block $build/reports/${eco}_drc.rpt]} {
        error "detailed_route found pins without access twice"
    }
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect
write_db $build/${eco}.odb

# ROUTER VIOLATIONS
# A few violations can outlast every iteration of the router. Routing them again
# in the same session gave the same 11 violations, while a session of its own
# that also routes the neighbouring nets cleared them.
set reroutes 0
while {$violations > 0} {
    if {[incr reroutes] > 2} {
        error "$violations router violations after $reroutes routes in a session of their own"
    }
    puts "$violations router violations: routing again in a session of its own"
    exec openroad -no_init -exit $flow_dir/eco_reroute.tcl >@ stdout 2>@ stderr
    set handle [open $build/reports/${eco}_violations.txt]
    set violations [string trim [read $handle]]
    close $handle
}
puts "ECO routed with no router violation"
