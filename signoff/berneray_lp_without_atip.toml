# The low-power layout's function checks with the bench's run test=atip left out. Coverage and the
# mutant draw need every run to pass, and that run is on the pending list (its bench row), so this
# configuration measures them on the other eleven runs. It stands beside berneray_lp, whose rows stay open.
include = ["signoff/berneray.limits.toml", "signoff/berneray_common.toml"]
design = "build/revc/design_without_atip.json"

[files]
synth = "build/lp/synth/berneray.v"
def = "build/lp/eco/berneray.def"
gds = "build/lp/gds/berneray.gds"
