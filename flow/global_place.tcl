source [file dirname [info script]]/common.tcl

read_db $build/3_pdn.odb
set_dont_use $dont_use
read_constraints $flow_dir/dcu_func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# NETLIST CLEAN-UP
# Synthesis buffers go, so that timing-driven placement and repair size the nets
# themselves.
remove_buffers

# INITIAL PLACEMENT
set density 0.60
global_placement -skip_io -density $density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PINS
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

# CHECKS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp {unconstrained|no clock|Warning} $setup_report]} {
    error "check_setup found problems"
}
report_wns
report_tns

# Buffers added here have no supply yet.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

write_db $build/4_global_place.odb
