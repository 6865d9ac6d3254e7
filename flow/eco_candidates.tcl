source [file dirname [info script]]/common.tcl
source $flow_dir/routed_database.tcl

set base $build/8_final
read_db $base.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set_parasitics
read_routed_timing $base.spef
set tech [ord::get_db_tech]
set report $build/reports/8_final_eco_candidates.txt
set handle [open $report w]
puts $handle "# base sha256 [lindex [exec sha256sum $base.def] 0]"

# HOLD AT FF
# Every endpoint under the margin, with the highest layer of the net into it,
# since a metal-only fix may reroute only nets that stay below the held layers.
set hold_margin 14.0
puts $handle "\nhold endpoints at FF under +$hold_margin ps"
puts $handle [format "%8s  %-56s %-40s %s" slack endpoint startpoint "net top layer"]
set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
foreach path [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set top "port"
    if {$iterm ne "NULL"} {
        set wire [[$iterm getNet] getWire]
        set top [expr {$wire eq "NULL" ? "none" : [[$tech findRoutingLayer [top_routing_level $wire]] getName]}]
    }
    puts $handle [format "%8.1f  %-56s %-40s %s" [get_property $path slack] $name \
        [get_full_name [get_property $path startpoint]] $top]
}
puts $handle "\n[llength $paths] endpoints"
close $handle

# SETUP AT SS
# For each net of the worst path that drives more than one load, the setup slack
# through every load, since an isolate edit moves the loads with room behind a spare.
set worst_report $build/reports/8_final_worst_setup.txt
report_checks -path_delay max -corner slow -group_path_count 1 -path_group clk \
    -fields {fanout} -digits 1 > $worst_report
set handle [open $worst_report]
set text [read $handle]
close $handle
set handle [open $report a]
puts $handle "\nworst setup path at SS, output pins with more than one load"
foreach {line fanout name} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+\S+\s+[\^v]\s+(\S+)\s+\(} $text] {
    if {$fanout < 2} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    puts $handle "  $name, $fanout loads"
    foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        set through [lindex [find_timing_paths -through [get_pins [pin_name $load]] -path_delay max -corner slow] 0]
        puts $handle [format "    %8.1f  %s" [get_property $through slack] [pin_name $load]]
    }
}
puts $handle ""
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -path_group clk \
    -fields {slew cap fanout input_pins nets} -digits 1 >> $report
puts [exec head -60 $report]
