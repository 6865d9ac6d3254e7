set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set database $::env(CLOCK_DATABASE)
set process $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "flow/dcu_func.sdc"}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set_thread_count 2

# LIBRARIES
# One corner a session, so that no latency mixes two corners.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# GROUPS
# A register belongs to the first-level gate that its clock passes, or to the
# root when it passes none.
set block [ord::get_db_block]
proc first_level {name} {
    return [expr {[string match u_gate_*.u_icg $name] || [string match {gen_bank*.u_bank.u_gate_[ab].u_icg} $name]}]
}

proc net_group {net} {
    global group_of
    if {[info exists group_of($net)]} {
        return $group_of($net)
    }
    set group root
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[first_level $name]} {
            set group [string map {\\ "" .u_icg ""} $name]
        } else {
            foreach input {A CLK} {
                set source [$inst findITerm $input]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    set group [net_group [$source getNet]]
                    break
                }
            }
        }
    }
    set group_of($net) $group
    return $group
}

# LATENCIES
set lines {}
proc line {text} {
    global lines
    lappend lines $text
}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
proc spread {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
line "database $database, corner $process, constraints $sdc"
line ""
line [format "%-28s %8s %9s %9s %9s %9s" "clock / group" registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set mean_of {}
dict for {clock pins} $latencies {
    set values {}
    set by_group {}
    dict for {pin corners} $pins {
        set time [lindex [dict values $corners] 0]
        lappend values $time
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend by_group [net_group [$iterm getNet]] $time
    }
    lassign [spread $values] count low mean high skew
    dict set mean_of $clock [expr {$mean / 1e12}]
    line [format "%-28s %8d %9s %9s %9s %9s" $clock $count $low $mean $high $skew]
    foreach group [lsort [dict keys $by_group]] {
        line [format "  %-26s %8d %9s %9s %9s %9s" $group {*}[spread [dict get $by_group $group]]]
    }
}

# SRAM CLOCK PINS
line ""
line [format "%-44s %12s %14s" "SRAM clock pin" "arrival (ps)" "off mean (ps)"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]] 0]
    line [format "%-44s %12s %14s" [get_full_name $pin] [ps $arrival] [ps [expr {$arrival - [dict get $mean_of clk]}]]]
}

# PORT PATH REGISTERS
# Registers that a port reaches through logic alone, found in the netlist and held
# against the mean of their clock.
proc is_register {inst} {
    return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc cone_registers {net direction} {
    set found {}
    set visited [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set io [$iterm getIoType]
            if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} continue
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            foreach next [$inst getITerms] {
                set next_io [$next getIoType]
                if {$direction eq "forward" && $next_io ne "OUTPUT"} continue
                if {$direction eq "backward" && $next_io ne "INPUT"} continue
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [dict exists $visited $next_net]} continue
                if {[$next_net getSigType] ne "SIGNAL"} continue
                dict set visited $next_net 1
                lappend queue $next_net
            }
        }
    }
    return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
    set group [lindex [split $name _] 0]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach register [cone_registers [$bterm getNet] $direction] {
        dict set port_registers $group $register [get_pins "$register/CLK"]
    }
}
line ""
line [format "%-12s %-10s %9s %14s %14s" "ports" clock registers "early (ps)" "late (ps)"]
foreach group [lsort [dict keys $port_registers]] {
    set by_clock {}
    dict for {name pin} [dict get $port_registers $group] {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
            dict lappend by_clock $clock [expr {[lindex [dict values $corners] 0] - [dict get $mean_of $clock]}]
        }
    }
    dict for {clock offsets} $by_clock {
        line [format "%-12s %-10s %9d %14s %14s" $group $clock [llength $offsets] \
            [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]]]
    }
}

# CLOCK PIN SLEW
set worst {registers {0 ""} SRAMs {0 ""}}
foreach pin [all_registers -clock_pins] {
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "SRAMs" : "registers"}]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
    }
}
line ""
dict for {kind found} $worst {
    line [format "worst clock pin slew, %-9s %6.1f ps at %s" $kind {*}$found]
}

set text [join $lines \n]
puts $text
if {$output ne ""} {
    set handle [open $output w]
    puts $handle $text
    close $handle
}
