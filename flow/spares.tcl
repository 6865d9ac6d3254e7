# CLUSTER MIX
# Every cluster holds the same cells, in RVT like most of the logic. The inputs of
# a cluster hang on its own TIELO net until a metal-only fix takes them.
set spare_mix {
    SDFHx1_ASAP7_75t_R  2
    BUFx2_ASAP7_75t_R   4
    BUFx6f_ASAP7_75t_R  1
    INVx1_ASAP7_75t_R   2
    INVx2_ASAP7_75t_R   1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R  1
    OR2x2_ASAP7_75t_R   1
    XOR2x2_ASAP7_75t_R  1
    TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set band_pitch 28.0
set channel_pitch 42.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLUSTER PLACES
# The logic band is the full-width run of rows under the SRAM row. The pin
# channels are the gaps between neighbouring SRAMs.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set rams [lsort -integer -index 0 $rams]
set ram_bottom [tcl::mathfunc::min {*}[lmap ram $rams {lindex $ram 2}]]
set ram_top [tcl::mathfunc::max {*}[lmap ram $rams {lindex $ram 3}]]

set band_left [[$block getCoreArea] xMax]
set band_right 0
set band_bottom [[$block getCoreArea] yMax]
set band_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ram_bottom} continue
    set band_left [expr {min($band_left, [$box xMin])}]
    set band_right [expr {max($band_right, [$box xMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
}

set centres {}
set columns [expr {int(ceil(($band_right - $band_left) / ($band_pitch * $dbu)))}]
set lines [expr {int(ceil(($band_top - $band_bottom) / ($band_pitch * $dbu)))}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list \
            [expr {$band_left + ($column + 0.5) * ($band_right - $band_left) / $columns}] \
            [expr {$band_bottom + ($line + 0.5) * ($band_top - $band_bottom) / $lines}]]
    }
}
set channels 0
foreach left [lrange $rams 0 end-1] right [lrange $rams 1 end] {
    set gap_left [lindex $left 1]
    set gap_right [lindex $right 0]
    if {$gap_right - $gap_left < 2 * $dbu} continue
    incr channels
    set count [expr {int(ceil(($ram_top - $ram_bottom) / ($channel_pitch * $dbu)))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [list [expr {($gap_left + $gap_right) / 2}] \
            [expr {$ram_bottom + ($index + 0.5) * ($ram_top - $ram_bottom) / $count}]]
    }
}

# CLUSTERS
# Cells are put side by side in three rows around each centre, and detailed
# placement then legalizes them with the logic.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $spare_tie]
set cluster 0
set untouchable {}
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format "spare_%02d" $cluster]
    set masters {}
    foreach {name count} $spare_mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    set line_width [expr {$width / 3}]
    set x [expr {round($centre_x - $line_width / 2)}]
    set y [expr {round($centre_y - 1.5 * $row_height)}]

    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    $tie setLocation [expr {round($centre_x)}] [expr {$y - $row_height}]
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $low
    lappend untouchable $tie

    set serial {}
    set placed 0
    foreach master $masters {
        set kind [regsub {_ASAP7_75t_.*} [$master getName] {}]
        set index [expr {[dict exists $serial $kind] ? [dict get $serial $kind] : 0}]
        dict set serial $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        # A dont_touch flop stops the clock tree builder, so flops stay free.
        if {![regexp {^S?DFF|^SDF} [$master getName]]} {
            lappend untouchable $inst
        }
        incr x [$master getWidth]
        incr placed [$master getWidth]
        if {$placed >= $line_width} {
            set x [expr {round($centre_x - $line_width / 2)}]
            incr y $row_height
            set placed 0
        }
    }
    lappend untouchable $low
    incr cluster
}

# global_connect skips dont_touch cells, so the supplies are joined first.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
puts "$cluster spare clusters, [llength $centres] places, $channels pin channels"
