# Last timing repairs on the routed database, with an incremental route of what they touch

source flow/common.tcl
read_scenes $::env(FLOW_BUILD)/route/berneray.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
read_constraints_after_tree
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_before

file mkdir $::env(FLOW_BUILD)/eco
remove_fillers
global_route -start_incremental

# Noise round: a strong buffer takes over each net whose crosstalk glitch, bounded on the router's own
# extraction, reaches a receiver's threshold, so that the coupled run is held through a lower
# resistance. The weak driver then drives only the buffer beside it.
set coupling_folder $::env(FLOW_BUILD)/coupling
set file [open $coupling_folder/victims.txt]
set victims [split [string trim [read $file]] "\n"]
close $file
set buffered 0
set long_victims {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach line $victims {
    set net [get_nets -quiet [lindex [split $line "\t"] 0]]
    if {[llength $net] != 1} {
        error "noise round: no net [lindex [split $line "\t"] 0] in the routed database"
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {[info exists noise_split_length] && $wire ne "NULL" && [$wire getLength] > $noise_split_length * $dbu} {
        lappend long_victims [get_full_name $net]
    }
    insert_buffer -net $net -buffer_cell $noise_buffer_cell -buffer_name noise -net_name noise
    incr buffered
}
puts "noise round: $buffered nets buffered with $noise_buffer_cell"

# A layout's settings may give a length above which a victim's routed wire is too long for one strong
# driver: such a net gets a second buffer at the middle of its loads as well, as a split below does.
foreach name $long_victims {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [[sta::sta_to_db_inst [get_property $load instance]] getLocation] load_x load_y
        set x [expr {$x + double($load_x) / $dbu / [llength $loads]}]
        set y [expr {$y + double($load_y) / $dbu / [llength $loads]}]
    }
    insert_buffer -buffer_cell $noise_buffer_cell -load_pins $loads -location [list $x $y] \
        -buffer_name noise_split -net_name noise_split
}
if {[info exists noise_split_length]} {
    puts "noise round: [llength $long_victims] nets over $noise_split_length um split at the middle of their loads"
}

# Last noise repairs, each on a net whose driver must still be the cell that was measured. A split
# puts a second strong buffer at the middle of the net's loads, so that the long run to them is cut
# in two, each held by its own buffer.
foreach repair $noise_repairs {
    lassign $repair name master change
    set net [get_nets -quiet $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $net] != 1 || [llength $driver] != 1
            || [get_property [get_property $driver instance] ref_name] ne $master} {
        error "noise repair: $name is not driven by one $master"
    }
    if {$change eq "split"} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x 0.0
        set y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_property $load instance]] getLocation] load_x load_y
            set x [expr {$x + double($load_x) / $dbu / [llength $loads]}]
            set y [expr {$y + double($load_y) / $dbu / [llength $loads]}]
        }
        insert_buffer -buffer_cell $noise_buffer_cell -load_pins $loads -location [list $x $y] \
            -buffer_name noise_split -net_name noise_split
    } else {
        replace_cell [get_property $driver instance] $change
    }
    puts "noise repair: $name $change"
}

# Static test inputs that a layout's settings name are constant in every mode seen here, and the
# placement estimate gives their nets no wire, so their fan-out gets no slew repair before this stage,
# while sign-off judges its slews all the same. On the extracted wires that fan-out is repaired once
# with those inputs free, with a margin for sign-off's maximum RC.
if {[info exists static_test_inputs]} {
    foreach mode $scene_modes {
        set_mode $mode
        unset_case_analysis [get_ports $static_test_inputs]
    }
    repair_design -slew_margin $static_slew_margin
    read_constraints_after_tree
}

repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

# Crosstalk round: func at the fast corner under the crosstalk bound, where a neighbour switching the
# same way takes its coupling off the early edge. Hold repair pads the ends that miss there. The
# layout tool stops on a sixth scene, so shift and the slow corner get none, and the scene follows the
# extraction for timing, which would otherwise replace its parasitics. Nets that the repair above
# changed keep their parasitics from before it.
read_spef -name coupled_early -coupling_reduction_factor $crosstalk_early_factor $coupling_folder/fast_1p32V_m40C.spef
read_spef -name coupled_late -coupling_reduction_factor $crosstalk_late_factor $coupling_folder/fast_1p32V_m40C.spef
define_scene func_coupled -mode func -liberty $fast_libs -spef_min coupled_early -spef_max coupled_late
report_coupled_scene eco_before
repair_timing -hold -hold_margin $crosstalk_hold_margin
report_coupled_scene eco_before

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/eco/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
save_stage eco
