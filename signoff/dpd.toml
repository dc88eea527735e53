include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dpd/base/6_final.odb"
gds = "build/flow/results/asap7/dpd/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by the clk_smp reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released by the clk_apb reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers' clear off in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_clocks.core_rst"]
reason = "register-file handshake request and acknowledge, and the core reset state seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.response_data", "u_apb.response_error"]
reason = "held by the sending side while the synchronized request or acknowledge is up"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

# POWER

[power]
sources.VDD = [["M9", 0.0, 0.0]]
sources.VSS = [["M9", 0.0, 0.0]]
