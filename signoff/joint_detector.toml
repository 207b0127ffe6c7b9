# Base revision (release 1.0)
include = ["signoff/joint_detector.limits.toml", "signoff/joint_detector.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design.json"

[files]
synth = "build/synth/joint_detector.synth.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
