include = ["signoff/mesh_bridge.limits.toml", "signoff/mesh_bridge.sources.toml"]
design = "build/b0/design.json"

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
