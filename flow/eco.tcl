# Last timing repairs on the routed database, with an incremental route of what they touch

source flow/common.tcl
read_scenes $::env(FLOW_BUILD)/route/berneray.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
read_constraints_after_tree
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_before

# The routed nets with their couplings, at the fast corner's capacitance, for the crosstalk round
set eco_folder $::env(FLOW_BUILD)/eco
set coupled_corner fast_1p32V_m40C
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_folder/coupled_nominal.spef
set file [open $eco_folder/coupled_nominal.spef]
set nominal [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "write_spef gave no capacitance unit of 1 PF, so the corners can't be scaled"
}
regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $capacitance_scales $coupled_corner] PF" text
set file [open $eco_folder/coupled_$coupled_corner.spef w]
puts -nonewline $file $text
close $file
unset nominal text
file delete $eco_folder/coupled_nominal.spef

remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

# Crosstalk round: func at the fast corner under the crosstalk bound, where a neighbour switching the
# same way takes its coupling off the early edge. Hold repair pads the ends that miss there. The
# layout tool stops on a sixth scene, so shift and the slow corner get none, and the scene follows the
# extraction for timing, which would otherwise replace its parasitics. Nets that the repair above
# changed keep their parasitics from before it.
read_spef -name coupled_early -coupling_reduction_factor $crosstalk_early_factor $eco_folder/coupled_$coupled_corner.spef
read_spef -name coupled_late -coupling_reduction_factor $crosstalk_late_factor $eco_folder/coupled_$coupled_corner.spef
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
