# Revision C: routes the changed nets of the scratch DEF, in which every other net is special wiring

source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set folder $::env(FLOW_BUILD)/revc
read_def $folder/scratch.def
set_routing_layers -signal $signal_layers

# The changed nets keep twice the spacing above Metal1. Their new drivers are mostly buf_4 and inv_4,
# whose fast edges couple into the held neighbours, and the release 1.2 nets that they extend are
# weak victims themselves; the coupling stage's bound failed both kinds at single spacing.
create_ndr -name eco_spacing -spacing {Metal2:Metal5 *2}
# Changed nets that passed too close to a weak held victim in an earlier layout keep four times the
# spacing (flow/revision_c_spacing.txt says which and why).
create_ndr -name eco_wide_spacing -spacing {Metal2:Metal5 *4}
set wide 0
set input [open flow/revision_c_spacing.txt]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set name [lindex [split [string trim $line]] 0]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "flow/revision_c_spacing.txt names $name, which is not a changed net of the scratch layout"
    }
    assign_ndr -ndr eco_wide_spacing -net $name
    incr wide
}
close $input
puts "revc: $wide changed nets at four times the spacing"
set spaced 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr eco_spacing -net [$net getName]
        incr spaced
    }
}
puts "revc: $spaced changed nets at twice the spacing"

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $folder/congestion.rpt -verbose
# early rounds stop sooner: their violations only show which held nets to release
set iterations 64
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer Metal1 -droute_end_iter $iterations \
    -top_routing_layer $max_signal_layer -bridge_antennas -no_timing -verbose 1
check_antennas -verbose
write_def $folder/routed_scratch.def
