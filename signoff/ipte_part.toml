include = "signoff/ipte_part.limits.toml"
design = "designs/ipte_part.json"

[files]
synth = "build/ipte_part/1_synth.v"
odb = "build/ipte_part/6_final.odb"
gds = "build/ipte_part/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/ipte_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ipte_part/shift.sdc"]
