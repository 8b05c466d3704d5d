# Driver slews and clock membership of every net at one corner and mode, for the crosstalk noise check

source flow/common.tcl
set_thread_count 4
set corner $::env(NOISE_CORNER)
set mode $::env(NOISE_MODE)
set report $::env(NOISE_REPORT)

# libraries of the corner
set corner_libs [dict create \
    slow $slow_libs \
    fast $fast_libs \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $platform_dir/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib flow/views/bondpad_70x70.lib]]
read_libraries [dict get $corner_libs $corner]
read_db $::env(NOISE_DATABASE)
read_spef $::env(NOISE_SPEF)
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

# One line per net: its driver pin, the fastest rise and fall slew there, and the clocks whose tree
# passes through it. A net that the timer never reaches has no slew and is written with a dash.
set output [open $report w]
set written 0
foreach net [get_nets -hierarchical *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] == 0} {
        continue
    }
    set driver [lindex $drivers 0]
    set rise [get_property $driver slew_min_rise]
    set fall [get_property $driver slew_min_fall]
    set clocks [lmap clock [get_property $driver clocks] {get_full_name $clock}]
    if {$rise eq "" || $fall eq ""} {
        set rise -
        set fall -
    }
    puts $output [list [get_full_name $net] [get_full_name $driver] $rise $fall $clocks]
    incr written
}
close $output
puts "slews: $corner $mode, $written nets written to $report"
