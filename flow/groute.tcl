# Global route with antenna repair

source flow/common.tcl
read_scenes $::env(FLOW_BUILD)/repair/berneray.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
read_constraints_after_tree

# The SRAM's abstract carries no antenna values, so the router can't see what its input gates
# collect. A diode beside each SRAM input protects them whatever the wire.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "groute: $diodes diodes at SRAM inputs"
global_connect
detailed_placement
check_placement -verbose

file mkdir $::env(FLOW_BUILD)/groute
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_BUILD)/groute/congestion.rpt -verbose

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage groute
save_stage groute
