[[mode]]
name = "func"
sdc = ["constraints/ltj_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltj_engine.shift.sdc"]

# Partition budgets: the partition keeps 30% of the period for its side of
# every port path and the top gets the other 70%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# The top's memories, for the bench, which runs the partition inside the top
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow; the RTL ties the chain outputs low"

# Input bits that the partition never reads
[[allow]]
what = "unread_input"
names = ["cfg_engine"]
reason = "the engine number is not needed inside the partition: results carry the job number as tid, and the top wires the ring order"

[[allow]]
what = "unread_input"
names = ["cfg_program[2]", "cfg_program[3]"]
reason = "PROGRAM bits 3:2 are unassigned"

[[allow]]
what = "unread_input"
names = ["wu_data[24]", "wu_data[25]", "wu_data[26]", "wu_data[27]", "wu_data[28]", "wu_data[29]", "wu_data[30]", "wu_data[31]", "wu_data[32]", "wu_data[33]", "wu_data[34]", "wu_data[35]", "wu_data[36]", "wu_data[37]", "wu_data[38]", "wu_data[39]", "wu_data[40]", "wu_data[41]", "wu_data[42]", "wu_data[43]", "wu_data[44]", "wu_data[45]", "wu_data[46]", "wu_data[47]", "wu_data[48]", "wu_data[49]", "wu_data[50]", "wu_data[51]", "wu_data[52]", "wu_data[53]", "wu_data[54]", "wu_data[55]", "wu_data[56]", "wu_data[57]", "wu_data[58]", "wu_data[59]", "wu_data[60]", "wu_data[61]"]
reason = "the dispatcher answers with whole-tile or no-tile units (kind 1 or 2), which carry only the tile index and the kind"

[[allow]]
what = "unread_input"
names = ["ring_in_data[41]", "ring_in_data[42]", "ring_in_data[43]", "ring_in_data[44]", "ring_in_data[45]", "ring_in_data[46]", "ring_in_data[47]", "ring_in_data[48]", "ring_in_data[49]", "ring_in_data[50]", "ring_in_data[51]", "ring_in_data[52]", "ring_in_data[53]", "ring_in_data[54]", "ring_in_data[55]", "ring_in_data[56]", "ring_in_data[57]", "ring_in_data[58]", "ring_in_data[59]", "ring_in_data[60]", "ring_in_data[61]"]
reason = "work-unit bits 60:41 are reserved, and bit 61 (forwarded) is 1 on every unit that arrives on the ring, since the engine forwards only units of its own tiles"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en; test_mode serves the top's clock divider and stays on the port for a complete scan interface"
