include = "signoff/saltpan_ltj.limits.toml"
design = "designs/saltpan_ltj.json"
patience = 4

[files]
synth = "build/saltpan_ltj/results/1_synth.v"
odb = "build/saltpan_ltj/results/6_final.odb"
gds = "build/saltpan_ltj/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saltpan_ltj.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saltpan_ltj.shift.sdc"]

# Ports that the specification gives no budget: the chip drives the resets
# and the divider phase from clk one tile away, like the fabric, and the
# scan data ports get the same budget in functional mode.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "ltj_engine"
lef = "build/saltpan_ltj/engine/ltj_engine.lef"
gds = "build/ltj_engine/final.gds"
lib = { slow = "build/saltpan_ltj/engine/ltj_engine_slow.lib", typical = "build/saltpan_ltj/engine/ltj_engine_typical.lib", fast = "build/saltpan_ltj/engine/ltj_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow; the RTL passes the chains through the partitions only"

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the clk leaves to the ctrl_clk leaves (scan_stitch.tcl)"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]"]
reason = "every read starts on a 4 KiB tile boundary"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "the reader uses four read IDs and issues only 128-beat incrementing bursts of 32 bytes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access answers OKAY; an unmapped address reads zero and ignores writes"

[[allow]]
what = "unread_input"
names = ["m_axi_rid[2]", "m_axi_rid[3]", "m_axi_rresp[0]"]
reason = "read IDs above 3 are never issued, and only rresp[1] (SLVERR or DECERR) marks a bad beat"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words: the byte address bits and the write strobes are not used"

# Bumps on the M9 straps as the power sources: written by make top-power-sources
# (flow/saltpan_ltj/bumps.tcl) from the floorplan, a 40 um pitch for each rail.
[power]
sources.VDD = [["M9", 27.083, 22.160], ["M9", 27.083, 62.160], ["M9", 27.083, 102.160], ["M9", 27.083, 142.160], ["M9", 27.083, 182.160], ["M9", 27.083, 222.160], ["M9", 27.083, 262.160], ["M9", 27.083, 302.160], ["M9", 27.083, 342.160], ["M9", 27.083, 382.160], ["M9", 67.083, 22.160], ["M9", 67.083, 62.160], ["M9", 67.083, 102.160], ["M9", 67.083, 142.160], ["M9", 67.083, 182.160], ["M9", 67.083, 222.160], ["M9", 67.083, 262.160], ["M9", 67.083, 302.160], ["M9", 67.083, 342.160], ["M9", 67.083, 382.160], ["M9", 107.083, 22.160], ["M9", 107.083, 62.160], ["M9", 107.083, 102.160], ["M9", 107.083, 142.160], ["M9", 107.083, 182.160], ["M9", 107.083, 222.160], ["M9", 107.083, 262.160], ["M9", 107.083, 302.160], ["M9", 107.083, 342.160], ["M9", 107.083, 382.160], ["M9", 147.083, 22.160], ["M9", 147.083, 62.160], ["M9", 147.083, 102.160], ["M9", 147.083, 142.160], ["M9", 147.083, 182.160], ["M9", 147.083, 222.160], ["M9", 147.083, 262.160], ["M9", 147.083, 302.160], ["M9", 147.083, 342.160], ["M9", 147.083, 382.160], ["M9", 187.083, 22.160], ["M9", 187.083, 62.160], ["M9", 187.083, 102.160], ["M9", 187.083, 142.160], ["M9", 187.083, 182.160], ["M9", 187.083, 222.160], ["M9", 187.083, 262.160], ["M9", 187.083, 302.160], ["M9", 187.083, 342.160], ["M9", 187.083, 382.160], ["M9", 227.083, 22.160], ["M9", 227.083, 62.160], ["M9", 227.083, 102.160], ["M9", 227.083, 142.160], ["M9", 227.083, 182.160], ["M9", 227.083, 222.160], ["M9", 227.083, 262.160], ["M9", 227.083, 302.160], ["M9", 227.083, 342.160], ["M9", 227.083, 382.160], ["M9", 267.083, 22.160], ["M9", 267.083, 62.160], ["M9", 267.083, 102.160], ["M9", 267.083, 142.160], ["M9", 267.083, 182.160], ["M9", 267.083, 222.160], ["M9", 267.083, 262.160], ["M9", 267.083, 302.160], ["M9", 267.083, 342.160], ["M9", 267.083, 382.160], ["M9", 307.083, 22.160], ["M9", 307.083, 62.160], ["M9", 307.083, 102.160], ["M9", 307.083, 142.160], ["M9", 307.083, 182.160], ["M9", 307.083, 222.160], ["M9", 307.083, 262.160], ["M9", 307.083, 302.160], ["M9", 307.083, 342.160], ["M9", 307.083, 382.160], ["M9", 347.083, 22.160], ["M9", 347.083, 62.160], ["M9", 347.083, 102.160], ["M9", 347.083, 142.160], ["M9", 347.083, 182.160], ["M9", 347.083, 222.160], ["M9", 347.083, 262.160], ["M9", 347.083, 302.160], ["M9", 347.083, 342.160], ["M9", 347.083, 382.160]]
sources.VSS = [["M9", 7.083, 42.160], ["M9", 7.083, 82.160], ["M9", 7.083, 122.160], ["M9", 7.083, 162.160], ["M9", 7.083, 202.160], ["M9", 7.083, 242.160], ["M9", 7.083, 282.160], ["M9", 7.083, 322.160], ["M9", 7.083, 362.160], ["M9", 47.083, 42.160], ["M9", 47.083, 82.160], ["M9", 47.083, 122.160], ["M9", 47.083, 162.160], ["M9", 47.083, 202.160], ["M9", 47.083, 242.160], ["M9", 47.083, 282.160], ["M9", 47.083, 322.160], ["M9", 47.083, 362.160], ["M9", 87.083, 42.160], ["M9", 87.083, 82.160], ["M9", 87.083, 122.160], ["M9", 87.083, 162.160], ["M9", 87.083, 202.160], ["M9", 87.083, 242.160], ["M9", 87.083, 282.160], ["M9", 87.083, 322.160], ["M9", 87.083, 362.160], ["M9", 127.083, 42.160], ["M9", 127.083, 82.160], ["M9", 127.083, 122.160], ["M9", 127.083, 162.160], ["M9", 127.083, 202.160], ["M9", 127.083, 242.160], ["M9", 127.083, 282.160], ["M9", 127.083, 322.160], ["M9", 127.083, 362.160], ["M9", 167.083, 42.160], ["M9", 167.083, 82.160], ["M9", 167.083, 122.160], ["M9", 167.083, 162.160], ["M9", 167.083, 202.160], ["M9", 167.083, 242.160], ["M9", 167.083, 282.160], ["M9", 167.083, 322.160], ["M9", 167.083, 362.160], ["M9", 207.083, 42.160], ["M9", 207.083, 82.160], ["M9", 207.083, 122.160], ["M9", 207.083, 162.160], ["M9", 207.083, 202.160], ["M9", 207.083, 242.160], ["M9", 207.083, 282.160], ["M9", 207.083, 322.160], ["M9", 207.083, 362.160], ["M9", 247.083, 42.160], ["M9", 247.083, 82.160], ["M9", 247.083, 122.160], ["M9", 247.083, 162.160], ["M9", 247.083, 202.160], ["M9", 247.083, 242.160], ["M9", 247.083, 282.160], ["M9", 247.083, 322.160], ["M9", 247.083, 362.160], ["M9", 287.083, 42.160], ["M9", 287.083, 82.160], ["M9", 287.083, 122.160], ["M9", 287.083, 162.160], ["M9", 287.083, 202.160], ["M9", 287.083, 242.160], ["M9", 287.083, 282.160], ["M9", 287.083, 322.160], ["M9", 287.083, 362.160], ["M9", 327.083, 42.160], ["M9", 327.083, 82.160], ["M9", 327.083, 122.160], ["M9", 327.083, 162.160], ["M9", 327.083, 202.160], ["M9", 327.083, 242.160], ["M9", 327.083, 282.160], ["M9", 327.083, 322.160], ["M9", 327.083, 362.160], ["M9", 367.083, 42.160], ["M9", 367.083, 82.160], ["M9", 367.083, 122.160], ["M9", 367.083, 162.160], ["M9", 367.083, 202.160], ["M9", 367.083, 242.160], ["M9", 367.083, 282.160], ["M9", 367.083, 322.160], ["M9", 367.083, 362.160]]
