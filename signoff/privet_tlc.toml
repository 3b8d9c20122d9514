include = "signoff/privet_tlc.limits.toml"
design = "designs/privet_tlc.json"

[files]
synth = "build/privet_tlc/synth.v"
odb = "build/privet_tlc/6_final.odb"
gds = "build/privet_tlc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/privet_tlc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/privet_tlc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tlc_port"
lef = "build/tlc_port/views/tlc_port.lef"
gds = "build/tlc_port/6_final.gds"
lib = { slow = "build/tlc_port/views/tlc_port_slow.lib", typical = "build/tlc_port/views/tlc_port_typical.lib", fast = "build/tlc_port/views/tlc_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[coverage.exclude]]
module = "tlc_report"
text = ["sum > 6'd15 ? 4'd15"]
reason = "at most 11 reports are offered in a cycle and at most 4 overflow events come with them, so no counter's sum exceeds 15"
