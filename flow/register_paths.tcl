# Worst register-to-register setup paths on clk alone, at the slow corner, in one mode

source flow/common.tcl
set_thread_count 4
set mode $::env(PATHS_MODE)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)

read_libraries $slow_libs
read_db $::env(FLOW_BUILD)/eco/berneray.odb
read_spef $spef
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]

# Launch and capture points: the registers and SRAMs on clk. The port paths, which are the worst of
# the chip, start or end at a pad, so they never appear here.
set launch_pins [all_registers -clock clk -clock_pins]
set capture_pins [all_registers -clock clk -data_pins]
set sram_clocks [get_pins -quiet -hierarchical */A_CLK]
set sram_inputs {}
foreach pin [get_pins -quiet -hierarchical */A_*] {
    if {[get_property $pin direction] eq "input" && ![string match */A_CLK [get_full_name $pin]]} {
        lappend sram_inputs $pin
    }
}
puts "paths: $mode, [llength $launch_pins] register clock pins, [llength $sram_clocks] SRAM clock pins"
if {[llength $launch_pins] == 0 || [llength $sram_clocks] != 8} {
    error "found no registers on clk or not eight SRAM clock pins"
}

# Candidates are searched deep, because the reset and SPI crossings under a maximum delay share
# the path group. Kept: three distinct endpoints timed from clk to clk by a setup check.
set search_depth [expr {[info exists ::env(PATHS_DEPTH)] ? $::env(PATHS_DEPTH) : 20000}]
set candidates [find_timing_paths -path_delay max -from [concat $launch_pins $sram_clocks] \
    -to [concat $capture_pins $sram_inputs] -group_path_count $search_depth -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
set kept {}
set slacks {}
foreach path_end $candidates {
    lappend slacks [get_property $path_end slack]
    # recovery checks at the reset pins are not setup paths
    if {[$path_end is_path_delay] || ![$path_end is_check]
        || [string match */RESET_B [get_full_name [get_property $path_end endpoint]]]} {
        continue
    }
    if {[get_full_name [get_property $path_end startpoint_clock]] ne "clk"
        || [get_full_name [get_property $path_end endpoint_clock]] ne "clk"} {
        continue
    }
    lappend kept [list [get_property $path_end slack] [get_property $path_end startpoint] \
        [get_property $path_end endpoint]]
}
if {[llength $kept] < 3} {
    error "fewer than three register paths on clk in mode $mode"
}
set kept [lrange [lsort -real -index 0 $kept] 0 2]

# The search returns each path group worst first, one group after another, so a group starts where
# the slack drops. A path left out of a full group is no worse than that group's last one, so the
# three kept paths stand only if none is beyond the last path of a full group.
set group_start 0
for {set index 1} {$index <= [llength $slacks]} {incr index} {
    if {$index == [llength $slacks] || [lindex $slacks $index] < [lindex $slacks [expr {$index - 1}]]} {
        if {$index - $group_start >= $search_depth
            && [lindex $kept end 0] > [lindex $slacks [expr {$index - 1}]]} {
            error "the search stopped at $search_depth paths of a group before the third register path of mode $mode"
        }
        set group_start $index
    }
}
set output [open $report w]
close $output
foreach path $kept {
    lassign $path slack start end
    puts [format "paths: %s slack %.3f from %s to %s" $mode $slack [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout} \
        -digits 3 >> $report
}
puts "paths: [llength $candidates] candidates, report written to $report"
