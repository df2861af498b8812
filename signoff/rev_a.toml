[files]
synth = "build/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
