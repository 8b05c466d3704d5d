# Loading and checks shared by the layout stages

source flow/settings.tcl

proc read_libraries {libs} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# Read one mode's constraints. A name that matches nothing stops the stage, because such a line would
# leave its paths timed by the defaults without a word.
proc read_mode_constraints {mode {timing_mode ""}} {
    global mode_constraints
    foreach file [dict get $mode_constraints $mode] {
        if {$timing_mode eq ""} {
            tee -variable messages [list read_sdc $file]
        } else {
            tee -variable messages [list read_sdc -mode $timing_mode $file]
        }
        if {[regexp -line {^.*(not found|no matches|Error).*$} $messages line]} {
            error "$file in mode $mode: $line"
        }
    }
}

# The spare cells must stand as the floorplan left them: every one there, of its master, in its
# place, fixed, and the gates and ties dont_touch.
proc check_spares {} {
    global spare_prefix spare_flop
    set block [ord::get_db_block]
    set path $::env(FLOW_BUILD)/floorplan/spares.txt
    if {![file exists $path]} {
        error "spares: no record $path"
    }
    set file [open $path]
    set planned [split [string trim [read $file]] "\n"]
    close $file
    set found 0
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            incr found
        }
    }
    set wrong {}
    foreach line $planned {
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name removed"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master} {
            lappend wrong "$name is [[$inst getMaster] getName]"
        }
        if {$inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
            lappend wrong "$name moved"
        }
        if {$master ne $spare_flop && ![$inst isDoNotTouch]} {
            lappend wrong "$name not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {SCD SCE}} {
                lappend wrong "$name/$pin open"
            }
        }
    }
    if {$found != [llength $planned]} {
        lappend wrong "$found cells named ${spare_prefix}*, [llength $planned] planned"
    }
    if {[llength $wrong]} {
        error "spares: [llength $wrong] faults, such as [lrange $wrong 0 4]"
    }
    puts "spares: [llength $planned] cells as placed in the floorplan"
}

proc save_stage {stage} {
    check_spares
    set folder $::env(FLOW_BUILD)/$stage
    file mkdir $folder
    write_db $folder/berneray.odb
    write_def $folder/berneray.def
}

# From the clock tree on, every step sees the slow and fast corners of the func and shift modes at
# once. mbist is left out because it times the same paths as func: the SRAM's library has no arc
# conditioned on A_BIST_EN.
proc read_scenes {database} {
    global tech_lef cell_lefs slow_libs fast_libs scene_modes
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    read_db $database
    foreach mode $scene_modes {
        read_mode_constraints $mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Constraints again once the tree stands, so that anything in them that depends on a built tree
# takes effect, then propagated clocks in every mode.
proc read_constraints_after_tree {} {
    global scene_modes
    set ::clock_tree_built 1
    foreach mode $scene_modes {
        read_mode_constraints $mode $mode
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Worst slacks of the scene under the crosstalk bound. Nets that a repair has changed since the
# coupled extraction keep its parasitics or an estimate.
proc report_coupled_scene {stage} {
    set report [open $::env(FLOW_BUILD)/$stage/summary.txt a]
    puts $report [format "%-12s %10.3f %12.3f %10.3f %12.3f  (crosstalk bound)" func_coupled \
        [worst_slack -max -scene func_coupled] [total_negative_slack -max -scene func_coupled] \
        [worst_slack -min -scene func_coupled] [total_negative_slack -min -scene func_coupled]]
    close $report
    puts [exec tail -1 $::env(FLOW_BUILD)/$stage/summary.txt]
}

proc report_stage {stage} {
    global scene_modes
    set folder $::env(FLOW_BUILD)/$stage
    file mkdir $folder
    set report [open $folder/summary.txt w]
    puts $report "stage $stage"
    puts $report [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach mode $scene_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts $report [format "%-12s %10.3f %12.3f %10.3f %12.3f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
            continue
        }
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $report [format "standard cells %d, area %.0f um2" $cells $area]
    close $report
    puts [read [open $folder/summary.txt]]
}
