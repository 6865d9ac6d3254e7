set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

read_db $::env(POWER_DATABASE)

# LIBRARIES
# The SRAM has one typical view. OpenSTA keeps one library of each name, so the
# SS corner reads a renamed copy of it.
define_corners tt ss
source [file dirname [info script]]/cell_libraries.tcl
foreach {corner process} {tt TT ss SS} {
    read_cell_libraries $lib_dir $corner $process
}
read_liberty -corner tt $lib_dir/fakeram_256x128.lib
read_liberty -corner ss $::env(POWER_SRAM_COPY)

# CONSTRAINTS AND PARASITICS
# A name that matches nothing only warns in OpenSTA, so any STA warning from the
# SDC stops the run.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(POWER_SDC)} message]
set output [utl::teeStringEnd]
if {$failed} {
    error "reading $::env(POWER_SDC) failed: $message"
}
set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $output]
if {[llength $warnings]} {
    error "$::env(POWER_SDC): [llength $warnings] STA warnings, first: [lindex $warnings 0]"
}
foreach corner {tt ss} {
    read_spef -corner $corner $::env(POWER_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
set handle [open $::env(POWER_OUT) w]
puts $handle "instance\tcorner\tinternal\tswitching\tleakage\ttotal"
foreach corner {tt ss} {
    set scene [sta::find_scene $corner]
    puts $handle "DESIGN\t$corner\t[join [lrange [sta::design_power $scene] 0 3] \t]"
    puts $handle "MACRO\t$corner\t[join [lrange [sta::design_power $scene] 16 19] \t]"
    foreach inst [get_cells *] {
        puts $handle "[get_full_name $inst]\t$corner\t[join [sta::instance_power $inst $scene] \t]"
    }
}
close $handle

# IR DROP
# analyze_power_grid takes VDD at 0.7 V, the TT supply, when the TT libraries are
# read first, so the rails of the SS libraries are set here.
set_pdnsim_net_voltage -net VDD -voltage $::env(POWER_VDD) -corner ss
set_pdnsim_net_voltage -net VSS -voltage $::env(POWER_VSS) -corner ss
set handle [open $::env(POWER_IR) w]
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner ss -source_type BUMPS
    puts $handle [utl::teeStringEnd]
}
close $handle
