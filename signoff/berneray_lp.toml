# Berneray-CIRC low-power layout (release 2.0): Revision C's RTL, the patched copy of make revc-src, with
# clock gates from synthesis, laid out anew in release 1.0's outline and pad ring. Its modes read
# release 1.2's constraints files.
include = ["signoff/berneray.limits.toml", "signoff/berneray_common.toml"]
design = "build/revc/design.json"

[files]
synth = "build/lp/synth/berneray.v"
def = "build/lp/eco/berneray.def"
gds = "build/lp/gds/berneray.gds"

[[mode]]
name = "func"
sdc = ["constraints/functional.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/functional.sdc", "constraints/mbist.sdc"]

# the core's power at the peak workload, without the output pads' own
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 26.0
