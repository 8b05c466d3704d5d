# Picture of the routed chip for the README

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/eco/berneray.def
# the release 2.0 picture names its own file
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/layout.png"}]
save_image -width 640 $picture
