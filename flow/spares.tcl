# Spare cell groups, placed and fixed before the first placement, with every input tied low and every
# output open. The spare flops are plain scan flops on clk and the core reset, so the stitch puts them
# on the chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "spares: no pin $instance/$pin"
    }
    return [$inst findITerm $pin]
}
set clock_net [[pin_of {*}$spare_clock_pin] getNet]
set reset_net [[pin_of {*}$spare_reset_pin] getNet]

# group places: the band grid, then the places beside the SRAM rows
lassign $spare_band_origin origin_x origin_y
lassign $spare_band_pitch pitch_x pitch_y
lassign $spare_band_size columns rows
set atip_groups {}
foreach {column row} $spare_atip_groups {
    lappend atip_groups "$column $row"
}
set places {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set cells $spare_cells
        if {"$column $row" in $atip_groups} {
            set cells [concat $cells $spare_atip_cells]
        }
        lappend places [list [expr {$origin_x + $column * $pitch_x}] [expr {$origin_y + $row * $pitch_y}] $cells]
    }
}
foreach x $spare_side_x {
    foreach y $spare_side_y {
        lappend places [list $x $y $spare_cells]
    }
}

# rows by height, each a list of segments
set row_step 0
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_step [$box dy]
    set site_step [[$row getSite] getWidth]
}
set row_bottoms [lsort -integer [dict keys $segments]]

# Puts the cells side by side in lines of about equal width, one row above the other, centred on
# (x, y) in um.
proc place_group {cells x y} {
    global spare_group_lines row_step site_step segments row_bottoms dbu
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set line_width [expr {$total / $spare_group_lines}]

    set lines {}
    set line {}
    set width 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$width + $cell_width / 2 > $line_width && [llength $lines] < $spare_group_lines - 1} {
            lappend lines $line
            set line {}
            set width 0
        }
        lappend line $inst
        incr width $cell_width
    }
    lappend lines $line
    set widest 0
    foreach line $lines {
        set width 0
        foreach inst $line {
            incr width [[$inst getMaster] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }


    # lowest line on the row nearest its place, each line on a free row segment
    set bottom [expr {round(($y * $dbu) - [llength $lines] * $row_step / 2.0)}]
    set first [lindex $row_bottoms 0]
    set bottom [expr {$first + round(double($bottom - $first) / $row_step) * $row_step}]
    set left [expr {round($x * $dbu - $widest / 2.0)}]
    foreach line $lines {
        set found ""
        set row_segments {}
        if {[dict exists $segments $bottom]} {
            set row_segments [dict get $segments $bottom]
        }
        foreach segment $row_segments {
            lassign $segment segment_left segment_right orient
            set start [expr {$segment_left + (($left - $segment_left) / $site_step) * $site_step}]
            if {$start >= $segment_left && $start + $widest <= $segment_right} {
                set found [list $start $orient]
            }
        }
        if {$found eq ""} {
            error [format "spares: no free row for the group at %.1f %.1f um" $x $y]
        }
        lassign $found place_x orient
        foreach inst $line {
            $inst setOrient $orient
            $inst setLocation $place_x $bottom
            $inst setPlacementStatus FIRM
            incr place_x [[$inst getMaster] getWidth]
        }
        incr bottom $row_step
    }
}

set tie_master [[ord::get_db] findMaster $spare_tie_cell]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
    }
}
# groups with their tie cells, and the record that later stages are checked against
set record [open $::env(FLOW_BUILD)/floorplan/spares.txt w]
set created [dict create]
set tie_count 0

for {set group 0} {$group < [llength $places]} {incr group} {
    lassign [lindex $places $group] x y cells
    set members {}
    set tied {}
    set kinds [dict create]
    foreach {master_name count} $cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        regsub {^sg13g2_(.*)_\d+$} $master_name {\1} kind
        for {set made 0} {$made < $count} {incr made} {
            dict incr kinds $kind
            set index [expr {[dict get $kinds $kind] - 1}]
            set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_${kind}_$index]
            lappend members $inst
            dict incr created $master_name
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$master_name eq $spare_flop && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$master_name eq $spare_flop && $pin eq "RESET_B"} {
                    $iterm connect $reset_net
                } elseif {$master_name eq $spare_flop && $pin in {SCD SCE}} {
                    continue
                } else {
                    lappend tied $iterm
                }
            }
        }
    }

    # tie cells, each with up to the fanout limit
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie_index [expr {$first / $spare_tie_fanout}]
        set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${group}_tie_$tie_index]
        set net [odb::dbNet_create $block ${spare_prefix}${group}_low_$tie_index]
        [$tie findITerm $tie_output] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
        incr tie_count
    }

    place_group $members $x $y

    # The flops stay free of dont_touch, because the tree, the reset's buffers, the stitch and hold
    # repair must all reconnect their pins. save_stage holds them to their masters and places.
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] inst_x inst_y
        puts $record [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $inst_x $inst_y [$inst getOrient]]
    }
}
close $record

dict set created $spare_tie_cell $tie_count
set total 0
foreach count [dict values $created] {
    incr total $count
}
puts "spares: [llength $places] groups, $total cells: [join [lmap {master count} $created {list $count $master}] {, }]"
