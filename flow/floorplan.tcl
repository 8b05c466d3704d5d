# Floorplan: pad ring, core, SRAM rows, scan flops and power grid

source flow/common.tcl
read_libraries $slow_libs
read_verilog $::env(FLOW_NETLIST)
link_design berneray
read_mode_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# fixed outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $core_site]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
# The die must still hold the longest pad edge, with at least 1 um of filler between neighbouring pads.
lassign $die_area die_left die_bottom die_right die_top
set die_side [expr {$die_right - $die_left}]
set pads_across [expr {max([llength $pads_north], [llength $pads_south], [llength $pads_west], [llength $pads_east])}]
set ring_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_depth}]
if {$die_side < 2 * $ring_depth + $pads_across * ($pad_width + 1.0) + 1.0} {
    error "a die of $die_side um is too small for $pads_across pads on one edge"
}
initialize_floorplan -site $core_site -die_area $die_area -core_area $core_area
file mkdir $::env(FLOW_BUILD)/floorplan
set sizes [open $::env(FLOW_BUILD)/floorplan/core.txt w]
puts $sizes [format "core %.3f %.3f %.3f %.3f" {*}$core_area]
puts $sizes [format "die %.3f %.3f %.3f %.3f" {*}$die_area]
close $sizes

# Tracks on the cell grid: 0.48 um across and 0.42 um up, so that every pin of a row cell sits on a
# track of each layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets, connected before the pad ring abuts
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/pads.tcl
source flow/macros.tcl
source flow/spares.tcl

# Starting utilization: cells as synthesized, spares and SRAMs over the fixed core
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] && [$master getType] ne "BLOCK"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set utilization [expr {$cell_area / $core_width / $core_height}]
puts [format "floorplan: cells and SRAMs %.0f um2 with %.0f um2 of spares, core %.2f x %.2f um, starting utilization %.2f%%" \
    $cell_area $spare_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "starting utilization %.2f%% is over the %.0f%% that the fixed outline allows" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

source flow/scan_swap.tcl
global_connect
source flow/power.tcl

save_stage floorplan
