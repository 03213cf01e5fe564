# obu_top base layout with spare cells, before the functional ECO
include = ["signoff/obu_top.limits.toml", "signoff/obu_top_bumps.toml", "signoff/obu_top_setup.toml"]
name = "obu_top-base"
design = "designs/obu_top_base.json"

[files]
synth = "build/flow/obu_top/synth/obu_top.v"
def = "build/flow/obu_top/results/asap7/obu_top/base/6_final.def"
gds = "build/flow/obu_top/results/asap7/obu_top/base/6_final.gds"
