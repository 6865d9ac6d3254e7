set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set database $::env(CHECK_DATABASE)
set process $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/dcu_shift.sdc"}]
set_thread_count 2

# LIBRARIES
# One corner a session, as in sign-off.
source scripts/cell_libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
define_corners only
read_cell_libraries $lib_dir only $process
read_liberty -corner only $lib_dir/fakeram_256x128.lib

# DESIGN
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# ENDPOINTS OF SCAN_EN
# Every endpoint that scan_en reaches must have a timed setup and hold path from
# it, whatever exceptions cut other paths. Their slack is judged by sign-off, on
# its own extraction, and is printed here for information only.
set scan_enable [get_ports scan_en]
set block [ord::get_db_block]
set endpoints {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        # the scan_en tree is buffers, inverters and hold delay cells
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            lappend endpoints [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
puts "database $database, corner $process, constraints $sdc"
puts "endpoints reached from scan_en: [llength $endpoints]"

set failures {}
if {[llength $endpoints] == 0} {
    lappend failures "scan_en reaches no endpoint"
}

foreach delay {max min} {
    array unset worst
    array unset clock_of
    foreach path [find_timing_paths -through $scan_enable -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![info exists worst($pin)] || $slack < $worst($pin)} {
            set worst($pin) $slack
            set clock_of($pin) [get_name [get_property $path endpoint_clock]]
        }
    }

    set missing {}
    set least ""
    set least_pin ""
    foreach pin $endpoints {
        if {![info exists worst($pin)]} {
            lappend missing $pin
            continue
        }
        if {$least eq "" || $worst($pin) < $least} {
            set least $worst($pin)
            set least_pin $pin
        }
    }

    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set timed [expr {[llength $endpoints] - [llength $missing]}]
    puts [format "%-5s timed endpoints %d of %d" $check $timed [llength $endpoints]]
    if {$least ne ""} {
        puts [format "%-5s worst slack %.1f ps at %s (%s), for information" $check $least $least_pin $clock_of($least_pin)]
    }
    foreach clock {clk ring_clk} {
        set count 0
        foreach pin [array names clock_of] {
            if {$clock_of($pin) eq $clock} {
                incr count
            }
        }
        puts [format "%-5s endpoints timed against %s: %d" $check $clock $count]
    }
    if {[llength $missing]} {
        lappend failures "$check: [llength $missing] endpoints with no timed path from scan_en, the first [lindex $missing 0]"
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL scan_enable_check: $failure"
    }
    exit 1
}
puts "PASS scan_enable_check: all [llength $endpoints] endpoints of scan_en timed for setup and hold at $process"
