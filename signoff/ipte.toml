include = ["signoff/ipte.limits.toml", "signoff/ipte_power.toml"]
design = "designs/ipte.json"
# The layout holds eight copies of the partition, so the layout checks take several times the partition's time
patience = 4

# The partition's views: those of the routed partition by default, those of the placed one in CI
[vars]
part_views = "build/ipte_part/final"

[files]
synth = "build/ipte/1_synth.v"
odb = "build/ipte/6_final.odb"
gds = "build/ipte/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ipte_part"
lef = "$part_views/ipte_part.lef"
gds = "build/ipte_part/6_final.gds"
lib = { slow = "$part_views/ipte_part_slow.lib", fast = "$part_views/ipte_part_fast.lib", typical = "$part_views/ipte_part_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/ipte/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ipte/shift.sdc"]

# Scan data pins in functional mode: idle, but timed with a tenth of the cycle outside (the specification gives them
# no budget outside shift). The partitions' chains pass through the top, so these pins reach the partitions' pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the partitions' chains pass through"

[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
