yosys -import

set work $::env(FORMAL_DIR)

# MUTANT SETTINGS
# A mutant inside a lane keeps that lane in the miter. The registers that the mutant changes are
# left out of the comparison. For input_reset that is beat_valid and the latch of the clock gate
# that it opens. For align_valid it is every register of lane 7 behind transport_valid.
set lane {}
set left_out {}
switch $::env(MUTANT) {
    input_reset {
        set left_out {w:dut.u_input.beat_valid w:dut.u_gate_input.*}
    }
    align_valid {
        set lane 7
        set left_out [lmap name {transport_valid x_* slope_* round_* coefficient partial_* product*} {
            string cat w:dut.gen_lane?$lane?.u_lane.$name
        }]
    }
}

foreach copy {gold gate} {
    design -reset
    set reference [expr {$copy eq "gold"}]

    # ELABORATION
    read_slang --keep-hierarchy --ignore-assertions --top dcu \
        {*}[lsort [glob $work/$copy/rtl/*.sv]] formal/cells.sv
    read_verilog -formal -sv formal/dcu_formal.sv
    if {$lane ne {}} {
        chparam -set LANE_WATCH 1 -set REFERENCE $reference dcu_formal
    }
    hierarchy -check -top dcu_formal
    yosys proc

    # CUT POINTS
    # The SRAM macros, the asynchronous reset stages and the lanes are cut out of both
    # copies. Their outputs become inputs that the copies share, and their inputs become
    # outputs that the miter compares. The lanes are cut only to keep their multipliers
    # out of the solver, and the lane with the mutant stays.
    set cut {t:fakeram_256x128* t:DFFASRHQNx1_ASAP7_75t_R* t:dcu_lane*}
    setattr -set keep_hierarchy 1 {*}$cut
    if {$lane ne {}} {
        setattr -unset keep_hierarchy t:dcu_lane\$dcu.gen_lane?$lane?.u_lane
    }
    flatten

    if {$lane ne {}} {
        # LANE PRODUCTS
        # The kept lane's multipliers become formal_product cells, since the solver cannot prove
        # two multipliers equal in useful time. Each is renamed after slang's index first, which
        # is the same in both copies, because private names are not made into miter ports.
        read_verilog -formal -sv formal/product.sv
        yosys cd dcu_formal
        tee -q -o $work/$copy/products.txt select -list c:*gen_lane?$lane?.u_lane.* t:\$mul %i
        set file [open $work/$copy/products.txt]
        foreach name [split [string trim [read $file]] \n] {
            set name [lindex [split $name /] end]
            yosys rename $name dut.gen_lane\[$lane\].u_lane.product_[lindex [split $name \$] end]
        }
        close $file
        chtype -set formal_product c:dut.gen_lane?$lane?.u_lane.product_*
        setparam -set REFERENCE $reference t:formal_product
        yosys cd ..
        hierarchy -top dcu_formal
        yosys proc
        flatten
        expose -input dcu_formal/w:*.shared_*

        # LANE WATCH
        yosys cd dcu_formal
        set prefix "\\dut.gen_lane\[$lane\].u_lane"
        foreach {wire names} {
            x_data {x_pixel x_fy x_a x_b}
            slope_data {slope_pixel slope_fy slope_a slope_difference}
            round_data {round_pixel coefficient}
            partial_data {partial_low partial_high}
            product_data {product}
            lane_valid {product_valid partial_valid round_valid slope_valid x_valid transport_valid
                align_valid gather_valid}
        } {
            connect -set gen_watch.$wire [join [lmap name $names {string cat $prefix.$name}] ,]
        }
        connect -set gen_watch.stage_busy "\\dut.u_sequencer.drain\[7:0\]"
        connect -set gen_watch.first_lane_valid "\\dut.lane_product_valid\[0\]"
        yosys cd ..
        expose dcu_formal/w:gen_watch.*_seen
    }

    expose -evert {*}[lmap pattern $cut {string cat dcu_formal/ $pattern}]
    hierarchy -top dcu_formal
    memory
    opt_clean

    # COMPARED REGISTERS
    # Every register is compared as well as the outputs, so that the miter is inductive.
    expose -dff dcu_formal/w:* {*}[concat {*}[lmap pattern $left_out {list dcu_formal/$pattern %d}]] \
        dcu_formal/w:gen_watch.* %d

    yosys rename dcu_formal $copy
    design -stash $copy
}

# MITER
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Both copies start from zeros. The edge samplers that clk2fflogic adds are zeroed too, so
# it runs here rather than in sby.
clk2fflogic
setundef -zero -init
stat
write_rtlil $work/miter.il
