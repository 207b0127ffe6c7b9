# Compact derivative: the base's RTL, top, constraints, macros and crossings in a smaller outline
include = ["signoff/joint_detector_compact.limits.toml", "signoff/joint_detector.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design.json"

[files]
synth = "build/synth/joint_detector.synth.v"
def = "build/compact/flow/7_eco.def"
gds = "build/compact/flow/7_eco.gds"
