# Clock insertion delay and skew per clock at one corner and mode on the routed layout, or the starting
# utilization of the floorplan. Lines starting with CLOCKS are read by signoff_clocks.py.

source flow/settings.tcl
set_thread_count 4

set action $::env(CLOCKS_ACTION)
set database $::env(CLOCKS_DB)
if {![file exists $database]} {
    puts "CLOCKS ERROR no database $database"
    exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# starting utilization: synthesized cells, spares and SRAMs over the floorplan's core; scan flops count
# as the flops they replaced, spare flops as themselves
if {$action eq "utilization"} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set swapped_back {}
    foreach {plain scan} $scan_swaps {
        dict set swapped_back $scan $plain
    }
    set area 0.0
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] && ![string match BLOCK* [$master getType]]} {
            continue
        }
        set name [$master getName]
        if {[dict exists $swapped_back $name] && ![string match ${spare_prefix}* [$inst getName]]} {
            set master [[ord::get_db] findMaster [dict get $swapped_back $name]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr counted
    }
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    puts [format "CLOCKS UTILIZATION %d %.1f %.3f %.3f %.4f" $counted $area $width $height $max_utilization]
    exit 0
}

# libraries of the corner
set corner $::env(CLOCKS_CORNER)
set corner_libs [dict create \
    slow $slow_libs \
    fast $fast_libs \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $platform_dir/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib]]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database

# parasitics: extracted once from the routed wires, then read by every later session
set spef $::env(CLOCKS_SPEF)
if {$action eq "extract"} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
    puts "CLOCKS EXTRACTED $spef"
    exit 0
}
read_spef $spef

# the mode's constraints as after the tree, with propagated clocks
set mode $::env(CLOCKS_MODE)
set ::clock_tree_built 1
foreach file [dict get $mode_constraints $mode] {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Earliest and latest arrival at the register clock pins of each clock, and the timer's skew between
# registers that share a path
puts "CLOCKS LATENCY"
report_clock_latency -digits 4
puts "CLOCKS SKEW setup"
report_clock_skew -setup -digits 4
puts "CLOCKS SKEW hold"
report_clock_skew -hold -digits 4
puts "CLOCKS END"
