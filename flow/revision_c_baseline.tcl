# Release 1.2's final layout read back from its DEF, as the revision's database is read from its spliced
# DEF: the baseline of the revision's coupling-stage noise comparison. The same wires read from the
# flow's own database split into other RC nodes, which moves nets near the noise bound by up to a tenth.

source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/eco/berneray.def
set_routing_layers -signal $signal_layers
file mkdir $::env(FLOW_BUILD)/eco_def
write_db $::env(FLOW_BUILD)/eco_def/berneray.odb
