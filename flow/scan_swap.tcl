set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with the scan twin of the same drive and Vt.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[string match *sync* $name] || [string match *retime* $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set handle [open $build/reports/scan_swap.txt w]
puts $handle "swapped $swapped"
puts $handle "kept [llength $kept]"
foreach name [lsort $kept] {
    puts $handle "  $name"
}
close $handle
puts "Scan swap: $swapped flops swapped, [llength $kept] synchroniser flops kept"
