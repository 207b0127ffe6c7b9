# 90 MHz grade: the base's RTL, top, macros and crossings, closed at 11.111 ns in the base's outline
include = ["signoff/joint_detector_fast.limits.toml", "signoff/joint_detector_fast.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design_fast.json"

[files]
synth = "build/fast/synth/joint_detector.synth.v"
def = "build/fast/flow/7_eco.def"
gds = "build/fast/flow/7_eco.gds"
