yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/reports

# LIBRARIES
# ABC maps to LVT and RVT only. Given SLVT as well it picked the equal-area SLVT
# cells freely (32% of cells) and came out slower, so SLVT is left to the Vt swaps
# of timing repair. Flops and tie cells are LVT.
set cell_libs {}
foreach vt {LVT RVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeram_256x128.lib
foreach lib [concat $cell_libs [list $sram_lib]] {
    read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, and x1p/xp cells are barred by the platform.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top dcu {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top dcu

# COARSE SYNTHESIS
# Modules stay apart through technology mapping, so ABC maps each lane and adder
# tree on its own. The design is flattened only before writing the netlist.
synth -top dcu -run :fine
synth -top dcu -run fine:check -noabc
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R

# FLIP-FLOPS
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
# Four BUFx1 inputs, the platform's figure for ABC.
puts $handle "set_load 3.898"
close $handle

set abc_args {}
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
# Two rounds of delay-oriented restructuring ahead of mapping. On a lane this
# took the worst stage from about 1,070 to 740 ps before placement.
abc -script [file dirname [info script]]/abc_speed.script -D 1000 -constr $constraints {*}$abc_args {*}$dont_use_args
opt_clean -purge

# FLATTEN AND FINISH
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Gates from clockgate come without a test enable. Tie every SE to scan_en, so that
# shift mode opens every gate, RTL gates included.
set gates [tee -q -s result.string select -list dcu/t:ICGx1_ASAP7_75t_R]
yosys cd dcu
foreach path $gates {
    connect -port [lindex [split $path /] end] SE scan_en
}
yosys cd
log "Clock gates with SE on scan_en: [llength $gates]"

# REPORTS
set stat_args {}
foreach lib [concat $cell_libs [list $sram_lib]] {
    lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

proc cell_count {selection} {
    return [llength [tee -q -s result.string select -list dcu/$selection]]
}
set all_cells [cell_count t:*_ASAP7_75t_*]
set buffers [cell_count t:BUF*_ASAP7_75t_*]
set ties [cell_count t:TIE*_ASAP7_75t_*]
set slvt [cell_count t:*_ASAP7_75t_SL]
set handle [open $build/reports/synth_cells.txt w]
puts $handle [format "%-36s %8d" "standard cells" $all_cells]
puts $handle [format "%-36s %8d" "logic cells without buffers and ties" [expr {$all_cells - $buffers - $ties}]]
puts $handle [format "%-36s %8d" "buffers" $buffers]
puts $handle [format "%-36s %8d" "flip-flops" [cell_count t:DFF*]]
puts $handle [format "%-36s %8d" "clock gates" [cell_count t:ICG*]]
puts $handle [format "%-36s %8d" "SRAMs" [cell_count t:fakeram_256x128]]
puts $handle [format "%-36s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / $all_cells}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
