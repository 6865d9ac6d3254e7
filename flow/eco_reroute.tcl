source [file dirname [info script]]/common.tcl

set eco [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
read_db $build/$eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers

# NETS TO ROUTE AGAIN
# Each net named in a violation, and every net with a pin on a cell within 2 um
# across or 1 um up or down of one.
set report $build/reports/${eco}_drc.rpt
set handle [open $report]
set text [read $handle]
close $handle
set nets {}
set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
if {![llength $boxes]} {
    error "no violation with a place in $report"
}
foreach {match x_low y_low x_high y_high} $boxes {
    set left [expr {int(($x_low - 2.0) * $dbu)}]
    set bottom [expr {int(($y_low - 1.0) * $dbu)}]
    set right [expr {int(($x_high + 2.0) * $dbu)}]
    set top [expr {int(($y_high + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "$report names net $name, which is not in the design"
        }
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $nets] nets to route again"

# DETAILED ROUTE
file delete -force $report
utl::teeStringBegin
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set output [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
if {![llength $counts]} {
    error "detailed_route reported no violation count"
}
set handle [open $build/reports/${eco}_violations.txt w]
puts $handle [lindex $counts end]
close $handle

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
