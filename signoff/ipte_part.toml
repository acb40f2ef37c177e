include = ["signoff/ipte_part.limits.toml", "signoff/ipte_part_power.toml"]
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

# Port budgets: the top's share of each cycle at the partition's pins, derived in the plan (Port budgets of the partition)
[[timing.port]]
name = ["core_rst_n", "msg_valid", "msg_data*", "rd_ready", "fill_*", "wb_ready", "wb_resp_*", "cpu_enable*", "flush_wt*", "bist_start", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["msg_credit", "rd_valid", "rd_core*", "rd_chunk*", "rd_slot*", "wb_valid", "wb_core*", "wb_chunk*", "wb_slot*", "wb_data*", "flush_clean*", "bist_busy", "bist_done", "bist_fail*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["acc_valid*", "acc_id*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["cpu_offer*", "cpu_epoch*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["fill_err"]
reason = "a failed fill needs no action in the partition, since the top returns zeros in place of the data (plan, AXI error responses); the pin is kept in the interface the top drives"
