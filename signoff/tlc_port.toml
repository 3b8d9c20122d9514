include = "signoff/tlc_port.limits.toml"
design = "designs/tlc_port.json"

[files]
synth = "build/tlc_port/synth.v"
odb = "build/tlc_port/6_final.odb"
gds = "build/tlc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlc_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the partition, derived in the specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rx*", "req*"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["rst", "dlv*", "cfg*", "scan_en", "scan_in*"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["evt*", "rec*", "scan_out*"]
output_ns = [0.0, 0.150]

# The workload carries two headers a beat from about 30 ns to 1,600 ns. The
# drop is taken at the slow corner, where it costs timing margin.
[power]
workload = "test=workload"
from_ns = 100
to_ns = 1600
mode = "func"
corner = "SS"

[[coverage.exclude]]
module = "tlc_report"
text = ["sum > 6'd15 ? 4'd15"]
reason = "at most 11 reports are offered in a cycle and at most 4 overflow events come with them, so no counter's sum exceeds 15"
