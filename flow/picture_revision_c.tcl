# Picture of Revision C: its rerouted nets and the spare cells that they join, over the die

source flow/settings.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set revision $::env(FLOW_BUILD)/revc
read_def $revision/berneray.def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $units}]
set die_bottom [expr {[$die yMin] / $units}]
set die_right [expr {[$die xMax] / $units}]
set die_top [expr {[$die yMax] / $units}]

# Highlights and display controls exist only in the GUI, so the picture is drawn inside it. Without a
# display it runs offscreen.
gui::show {
    # rerouted nets and the spares that the mapping used
    set file [open $revision/changed_nets.txt]
    set nets [split [string trim [read $file]]]
    close $file
    foreach net $nets {
        if {[$block findNet $net] eq "NULL"} {
            error "picture: rerouted net $net is not in $revision/berneray.def"
        }
        gui::highlight_net $net 1
    }
    set file [open $revision/map/mapping.json]
    set spares [regexp -all -inline {"spare": "([^"]+)"} [read $file]]
    close $file
    foreach {match spare} $spares {
        gui::highlight_inst $spare 2
    }

    # die, pad ring and SRAMs without the cells, fill and wiring
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach kind {"Fill cell" "Endcap" "Welltap" "Tie high/low" "Antenna"} {
        gui::set_display_controls "Instances/Physical/$kind" visible false
    }
    gui::set_display_controls "Misc/Instances/Names" visible false

    # The GUI's own scale bar is not drawn into a saved image, so a 500 um ruler below the die stands in.
    set below [expr {$die_bottom - 90}]
    gui::add_ruler $die_left $below [expr {$die_left + 500}] $below "scale in um"
    add_label -position [list [expr {$die_left + 700}] $below] -anchor "left center" -color yellow \
        "rerouted nets ([llength $nets])"
    add_label -position [list [expr {$die_left + 1450}] $below] -anchor "left center" -color cyan \
        "spare cells used ([expr {[llength $spares] / 2}])"
    save_image -area [list [expr {$die_left - 60}] [expr {$die_bottom - 160}] [expr {$die_right + 60}] \
        [expr {$die_top + 60}]] -width 1000 doc/layout_revision_c.png
    puts "picture: [llength $nets] rerouted nets, [expr {[llength $spares] / 2}] spare cells, doc/layout_revision_c.png"
} false
