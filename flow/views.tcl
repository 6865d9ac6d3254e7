set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set view $::env(VIEW)
set views $build/views
file mkdir $views
set_thread_count 2

# LIBRARIES
# Every Liberty view is written in a session with its own corner alone. With two
# corners loaded, the fast view takes the slow clock-to-output and hides hold.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set process [dict get {lib_slow SS lib_fast FF lef_func SS sdc_shift SS} $view]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $build/8_final.odb
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_spef $build/8_final.spef
set ::clock_tree_built 1

# ABSTRACT AND SDC
if {$view eq "lef_func"} {
    write_abstract_lef -bloat_occupied_layers $views/dcu.lef
    read_sdc $flow_dir/dcu_func.sdc
    write_sdc -no_timestamp $views/dcu_func.sdc
    exit
}
if {$view eq "sdc_shift"} {
    read_sdc $flow_dir/dcu_shift.sdc
    write_sdc -no_timestamp $views/dcu_shift.sdc
    exit
}

# TIMING MODEL
# write_timing_model would count the clock port's driver into every arc, so the
# model is written from a copy of the SDC without set_driving_cell.
set handle [open $flow_dir/dcu_func.sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views/dcu_func_model.sdc
set handle [open $model_sdc w]
puts $handle $text
close $handle
read_sdc $model_sdc
set corner [dict get {lib_slow ss lib_fast ff} $view]
write_timing_model -library_name dcu_$corner -cell_name dcu $views/dcu_$corner.lib
