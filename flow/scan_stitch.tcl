# Scan stitch: four chains of about equal length by location. The core is cut into four columns of
# equal flop count; each chain runs north in the west half of its column and back south in the east
# half, in bands, so both ends lie near the south scan pads. Falling-edge flops lead their chain, so
# that every shift moves each bit by one flop. No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$scan_swaps]]

proc pin_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan stitch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# Falling-edge flops get their clock through an inverter.
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order inside one half column: bands of band_height, alternating direction.
proc serpentine {flops band_height upward} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        if {!$upward} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
set count [llength $flops]
if {$count < $scan_chain_count} {
    error "scan stitch: only $count scan flops"
}

# columns of equal count, west to east
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]]
set chains {}
set band_height [expr {round(20.0 * $dbu)}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    set column [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set half [expr {[llength $column] / 2}]
    set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $column $half end] $band_height 0]]

    set falling {}
    set rising {}
    foreach inst $order {
        if {[falling_edge $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $falling $rising]

    # The chain must not end on a synchronizer's first stage: the last flop that is none ends it.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *.u_first_stage [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
}

# shift enable
set enable [pin_net u_pad_scan_en p2c]

set report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [pin_net u_core.u_scan_in_gate_$chain.u_cell X]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [pin_net [$inst getName] Q]
    }
    set tail [[$block findInst u_core.u_scan_out_gate_$chain.u_cell] findITerm A]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    lappend report [llength [lindex $chains $chain]]
}
puts "scan: $count flops in $scan_chain_count chains of [join $report {, }]"

# Clock gates from synthesis (a layout whose settings name clock_gate_cell): each gate's test enable,
# tied low by synthesis, takes the shift enable, and the tie cells left driving nothing go.
if {[info exists clock_gate_cell]} {
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} {
            continue
        }
        set test_pin [$inst findITerm $clock_gate_test_pin]
        set old [$test_pin getNet]
        if {$old eq "NULL"} {
            error "scan stitch: clock gate [$inst getName] has no net on $clock_gate_test_pin"
        }
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $enable
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
        incr gates
    }
    if {$gates == 0} {
        error "scan stitch: no clock gate of $clock_gate_cell with a tied test enable"
    }
    puts "scan: $gates clock gates take the shift enable on $clock_gate_test_pin"
}

set file [open $::env(FLOW_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $file "chain $chain [llength [lindex $chains $chain]]"
    foreach inst [lindex $chains $chain] {
        puts $file [$inst getName]
    }
}
close $file
