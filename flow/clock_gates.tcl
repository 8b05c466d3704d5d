# Clock gates of the low-power layout: the worst enable checks at each gate in one mode and corner, and
# how much earlier the tree reaches each gate than the registers behind it (the enable path's budget)

source flow/common.tcl
set_thread_count 4
set mode $::env(GATES_MODE)
set corner $::env(GATES_CORNER)
set report $::env(GATES_REPORT)

set libs [expr {$corner eq "fast_1p32V_m40C" ? $fast_libs : $slow_libs}]
if {$corner eq "typ_1p20V_25C"} {
    set libs [string map {slow_1p08V_125C typ_1p20V_25C sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_typ_1p2V_3p3V_25C \
        bist_slow_1p08V_125C bist_typ_1p20V_25C} $slow_libs]
}
read_libraries $libs
read_db $::env(FLOW_BUILD)/eco/berneray.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]

# gates that synthesis made; the MBIST gate is release 1.2's and is left out
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq $clock_gate_cell && ![string match u_core.u_mbist.* [get_full_name $cell]]} {
        lappend gates $cell
    }
}
if {[llength $gates] == 0} {
    error "no $clock_gate_cell gates found"
}

proc late_arrival {pin} {
    tee -quiet -variable text [list report_arrival $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text all late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

# register clock pins behind a gate's output, through the buffers that the tree put there
proc gated_clock_pins {output} {
    set found {}
    set net [get_nets -of_objects $output]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_clock]} {
            lappend found $load
        } elseif {[string match sg13g2_buf* [get_property $cell ref_name]] || [string match sg13g2_inv* [get_property $cell ref_name]]} {
            set found [concat $found [gated_clock_pins [get_pins -of_objects $cell -filter "direction == output"]]]
        }
    }
    return $found
}

set out [open $report w]
puts $out "mode $mode, corner $corner: [llength $gates] gates"
foreach {pin kind} {GATE enable SCE test_enable} {
    foreach delay {max min} {
        set pins [get_pins -of_objects $gates -filter "name == $pin"]
        set worst ""
        set worst_pin ""
        foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            puts $out [format "%-12s %-5s %10s  untimed in this mode" $kind [expr {$delay eq "max" ? "setup" : "hold"}] -]
        } else {
            puts $out [format "%-12s %-5s %10.3f  %s" $kind [expr {$delay eq "max" ? "setup" : "hold"}] $worst $worst_pin]
        }
    }
}

# the budget: mean late clk arrival at a gate's registers less its arrival at the gate
if {$mode ne "shift"} {
    set budgets {}
    foreach gate $gates {
        set gate_arrival [late_arrival [get_full_name $gate]/CLK]
        set sum 0.0
        set count 0
        foreach load [gated_clock_pins [get_pins [get_full_name $gate]/GCLK]] {
            set arrival [late_arrival [get_full_name $load]]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$gate_arrival eq "" || $count == 0} {
            error "no clk arrival at [get_full_name $gate] or its registers"
        }
        lappend budgets [expr {$sum / $count - $gate_arrival}]
    }
    set distances {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach gate $gates {
        lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
        set farthest 0.0
        foreach load [gated_clock_pins [get_pins [get_full_name $gate]/GCLK]] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
            set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
        }
        lappend distances $farthest
    }
    set distances [lsort -real $distances]
    puts $out [format "farthest register from its gate: median %.1f um, 90th percentile %.1f um, worst %.1f um" \
        [lindex $distances [expr {[llength $distances] / 2}]] \
        [lindex $distances [expr {[llength $distances] * 9 / 10}]] [lindex $distances end]]
    set budgets [lsort -real $budgets]
    set count [llength $budgets]
    puts $out [format "tree reaches the gate before its registers by %.3f to %.3f ns, median %.3f ns" \
        [lindex $budgets 0] [lindex $budgets end] [lindex $budgets [expr {$count / 2}]]]
}
close $out
puts [read [open $report]]
