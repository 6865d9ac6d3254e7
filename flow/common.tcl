set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $build/reports

set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# The SRAM has one typical view for both corners. OpenSTA drops a second library
# of the same name, so the fast corner reads a renamed copy.
set sram_fast $build/fakeram_256x128_fast.lib
if {![file exists $sram_fast]} {
    set handle [open $lib_dir/fakeram_256x128.lib]
    set text [read $handle]
    close $handle
    regsub {library\s*\(\s*fakeram_256x128\s*\)} $text {library (fakeram_256x128_fast)} text
    set handle [open $sram_fast w]
    puts -nonewline $handle $text
    close $handle
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
}
read_liberty -corner slow $lib_dir/fakeram_256x128.lib
read_liberty -corner fast $sram_fast

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# The SDC is read with its output captured. A command that names nothing only
# warns in OpenSTA, so any STA warning stops the flow here.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $output]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] STA warnings, first: [lindex $warnings 0]"
    }
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
