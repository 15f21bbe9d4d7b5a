include = ["signoff/mesh_bridge.limits.toml", "signoff/mesh_bridge.sources.toml"]
design = "build/b0/design.json"
# The timing audits of this 123,000-cell block took about 70 minutes each on an idle machine
# (run r11) and over 60 minutes beside other runs (r18), past the default time-out.
patience = 6

[files]
synth = "build/b0/1_synth.v"
odb = "build/b0/6_final.odb"
gds = "build/b0/6_final.gds"

# B0 rewires spares on the routed A0 database and changes nothing below M1.
[frozen]
start = "build/mesh_bridge/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan ports keep the shift mode's 30% of the period in functional mode, where they carry no data.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "resets are held released in shift mode, and scan flops shift through SI regardless of the reset terms"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_core_reset_sync.stage2"]
reason = "register-port handshake levels and the core reset seen in reg_clk, each through one sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.response_rdata", "u_reg_port.response_error"]
reason = "request and response words held stable while the handshake level that enables their capture crosses"

# Outputs that the interface fixes (Mesh bridge interface, sections AXI4 behaviour, Mesh channels and
# Opcodes and states) and inputs that it leaves unread. Each is a tie cell or an open input in the
# final netlist.
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "B and R responses are always OKAY"

[[allow]]
what = "constant_output"
names = ["mesh_dat_tx_be"]
reason = "partial writes are merged into whole lines before they are sent, so every DAT flit has all byte enables set"

[[allow]]
what = "constant_output"
names = ["mesh_req_tx_opcode[3]", "mesh_rsp_tx_opcode[2]", "mesh_rsp_tx_opcode[3]", "mesh_dat_tx_opcode[2]", "mesh_dat_tx_opcode[3]"]
reason = "the opcodes sent are 1 to 4 on REQ and 1 to 3 on RSP and DAT, so these bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "a burst's length is taken from axi_awlen"

[[allow]]
what = "unread_input"
names = ["mesh_rsp_rx_state", "mesh_dat_rx_state"]
reason = "the line state received with Comp and CompData is not used by the bridge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 4: reserved bits ignore writes"

# HAND-OFF VIEWS
# The small text views of B0 are committed under views/b0/ and must equal those that make views
# builds from build/b0/6_final.odb; the netlist, SPEF and GDS stay build products.
[[rebuilt]]
committed = "views/b0/*.lef"
built = "build/b0/views/*.lef"

[[rebuilt]]
committed = "views/b0/*.pins"
built = "build/b0/views/*.pins"

[[rebuilt]]
committed = "views/b0/*.sdc"
built = "build/b0/views/*.sdc"

[[rebuilt]]
committed = "views/b0/*.lib"
built = "build/b0/views/*.lib"
