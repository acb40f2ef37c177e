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

# CLOCK GATES UNDER SCAN ENABLE
# The RTL has no scan flops, so there scan_en only opens the clock gates, which this run checks. On the stitched
# netlist the same cycle shifts the chains instead, so the run is kept out of the design's bench and its netlist
# simulations.
[[extra_bench]]
top = "ipte_tb"
files = ["tb/ipte_tb_pkg.sv", "tb/ipte_tb_memory.sv", "tb/ipte_tb_ring.sv", "tb/ipte_tb_cores.sv", "tb/ipte_tb_ingress.sv",
    "tb/ipte_tb.sv"]
inc = ["tb"]
plusargs = ["+test=clock_gates"]

# CONSTANT OUTPUTS AND UNREAD INPUTS
# Every transfer is one beat of a whole 32-byte chunk, so the burst fields, the strobes and the low address bits
# never change.
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast",
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every transfer is a single beat of an aligned 32-byte chunk (ipte ports and registers, Formats): length 0, size 5, incrementing burst, every strobe set, last on every beat, address bits 4 to 0 zero"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is one beat (ipte ports and registers, Top ports), so the flag carries nothing"

# CLOCK-DOMAIN CROSSINGS
# The ring node and the register file meet by a four-phase request and acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ring_up", "u_regfile.ring_ack", "u_reset.open_pipe[4]"]
reason = "request, acknowledge and each domain's up level are levels that stay put until the other side has seen them, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write", "u_ring_node.address", "u_ring_node.wdata"]
to = ["u_regfile.write", "u_regfile.address", "u_regfile.wdata"]
reason = "the ring node holds the request from before the request rises until the acknowledge has fallen, and the register file loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ring_rdata", "u_regfile.ring_bad_address"]
to = ["u_ring_node.result_data", "u_ring_node.result_kind"]
reason = "the register file holds the answer while the acknowledge is high, and the ring node's result gate opens on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "asserted at once through the synchroniser's asynchronous-reset flops and released after two core clock edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1", "u_reset.u_ring_sync.stage2"]
reason = "asserted at once through the synchroniser's asynchronous-reset flops and released after two ring clock edges"
