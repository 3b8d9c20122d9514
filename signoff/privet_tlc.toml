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

# The top is fed only at the SoC's bumps, a 40 um checkerboard of VDD and
# VSS. Each bump is three points on the M9 strap under its pad.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
mode = "func"
corner = "SS"
sources.VDD = [
  ["M9", 8.74, 1.5], ["M9", 8.74, 7.5], ["M9", 8.74, 13.5],
  ["M9", 88.74, 1.5], ["M9", 88.74, 7.5], ["M9", 88.74, 13.5],
  ["M9", 168.74, 1.5], ["M9", 168.74, 7.5], ["M9", 168.74, 13.5],
  ["M9", 248.74, 1.5], ["M9", 248.74, 7.5], ["M9", 248.74, 13.5],
  ["M9", 328.74, 1.5], ["M9", 328.74, 7.5], ["M9", 328.74, 13.5],
  ["M9", 408.74, 1.5], ["M9", 408.74, 7.5], ["M9", 408.74, 13.5],
  ["M9", 48.74, 41.5], ["M9", 48.74, 47.5], ["M9", 48.74, 53.5],
  ["M9", 128.74, 41.5], ["M9", 128.74, 47.5], ["M9", 128.74, 53.5],
  ["M9", 208.74, 41.5], ["M9", 208.74, 47.5], ["M9", 208.74, 53.5],
  ["M9", 288.74, 41.5], ["M9", 288.74, 47.5], ["M9", 288.74, 53.5],
  ["M9", 368.74, 41.5], ["M9", 368.74, 47.5], ["M9", 368.74, 53.5],
  ["M9", 8.74, 81.5], ["M9", 8.74, 87.5], ["M9", 8.74, 93.5],
  ["M9", 88.74, 81.5], ["M9", 88.74, 87.5], ["M9", 88.74, 93.5],
  ["M9", 168.74, 81.5], ["M9", 168.74, 87.5], ["M9", 168.74, 93.5],
  ["M9", 248.74, 81.5], ["M9", 248.74, 87.5], ["M9", 248.74, 93.5],
  ["M9", 328.74, 81.5], ["M9", 328.74, 87.5], ["M9", 328.74, 93.5],
  ["M9", 408.74, 81.5], ["M9", 408.74, 87.5], ["M9", 408.74, 93.5],
  ["M9", 48.74, 121.5], ["M9", 48.74, 127.5], ["M9", 48.74, 133.5],
  ["M9", 128.74, 121.5], ["M9", 128.74, 127.5], ["M9", 128.74, 133.5],
  ["M9", 208.74, 121.5], ["M9", 208.74, 127.5], ["M9", 208.74, 133.5],
  ["M9", 288.74, 121.5], ["M9", 288.74, 127.5], ["M9", 288.74, 133.5],
  ["M9", 368.74, 121.5], ["M9", 368.74, 127.5], ["M9", 368.74, 133.5],
  ["M9", 8.74, 161.5], ["M9", 8.74, 167.5], ["M9", 8.74, 173.5],
  ["M9", 88.74, 161.5], ["M9", 88.74, 167.5], ["M9", 88.74, 173.5],
  ["M9", 168.74, 161.5], ["M9", 168.74, 167.5], ["M9", 168.74, 173.5],
  ["M9", 248.74, 161.5], ["M9", 248.74, 167.5], ["M9", 248.74, 173.5],
  ["M9", 328.74, 161.5], ["M9", 328.74, 167.5], ["M9", 328.74, 173.5],
  ["M9", 408.74, 161.5], ["M9", 408.74, 167.5], ["M9", 408.74, 173.5],
  ["M9", 48.74, 201.5], ["M9", 48.74, 207.5], ["M9", 48.74, 213.5],
  ["M9", 128.74, 201.5], ["M9", 128.74, 207.5], ["M9", 128.74, 213.5],
  ["M9", 208.74, 201.5], ["M9", 208.74, 207.5], ["M9", 208.74, 213.5],
  ["M9", 288.74, 201.5], ["M9", 288.74, 207.5], ["M9", 288.74, 213.5],
  ["M9", 368.74, 201.5], ["M9", 368.74, 207.5], ["M9", 368.74, 213.5],
  ["M9", 8.74, 241.5], ["M9", 8.74, 247.5], ["M9", 8.74, 253.5],
  ["M9", 88.74, 241.5], ["M9", 88.74, 247.5], ["M9", 88.74, 253.5],
  ["M9", 168.74, 241.5], ["M9", 168.74, 247.5], ["M9", 168.74, 253.5],
  ["M9", 248.74, 241.5], ["M9", 248.74, 247.5], ["M9", 248.74, 253.5],
  ["M9", 328.74, 241.5], ["M9", 328.74, 247.5], ["M9", 328.74, 253.5],
  ["M9", 408.74, 241.5], ["M9", 408.74, 247.5], ["M9", 408.74, 253.5]
]
sources.VSS = [
  ["M9", 45.54, 1.5], ["M9", 45.54, 7.5], ["M9", 45.54, 13.5],
  ["M9", 125.54, 1.5], ["M9", 125.54, 7.5], ["M9", 125.54, 13.5],
  ["M9", 205.54, 1.5], ["M9", 205.54, 7.5], ["M9", 205.54, 13.5],
  ["M9", 285.54, 1.5], ["M9", 285.54, 7.5], ["M9", 285.54, 13.5],
  ["M9", 365.54, 1.5], ["M9", 365.54, 7.5], ["M9", 365.54, 13.5],
  ["M9", 5.54, 41.5], ["M9", 5.54, 47.5], ["M9", 5.54, 53.5],
  ["M9", 85.54, 41.5], ["M9", 85.54, 47.5], ["M9", 85.54, 53.5],
  ["M9", 165.54, 41.5], ["M9", 165.54, 47.5], ["M9", 165.54, 53.5],
  ["M9", 245.54, 41.5], ["M9", 245.54, 47.5], ["M9", 245.54, 53.5],
  ["M9", 325.54, 41.5], ["M9", 325.54, 47.5], ["M9", 325.54, 53.5],
  ["M9", 405.54, 41.5], ["M9", 405.54, 47.5], ["M9", 405.54, 53.5],
  ["M9", 45.54, 81.5], ["M9", 45.54, 87.5], ["M9", 45.54, 93.5],
  ["M9", 125.54, 81.5], ["M9", 125.54, 87.5], ["M9", 125.54, 93.5],
  ["M9", 205.54, 81.5], ["M9", 205.54, 87.5], ["M9", 205.54, 93.5],
  ["M9", 285.54, 81.5], ["M9", 285.54, 87.5], ["M9", 285.54, 93.5],
  ["M9", 365.54, 81.5], ["M9", 365.54, 87.5], ["M9", 365.54, 93.5],
  ["M9", 5.54, 121.5], ["M9", 5.54, 127.5], ["M9", 5.54, 133.5],
  ["M9", 85.54, 121.5], ["M9", 85.54, 127.5], ["M9", 85.54, 133.5],
  ["M9", 165.54, 121.5], ["M9", 165.54, 127.5], ["M9", 165.54, 133.5],
  ["M9", 245.54, 121.5], ["M9", 245.54, 127.5], ["M9", 245.54, 133.5],
  ["M9", 325.54, 121.5], ["M9", 325.54, 127.5], ["M9", 325.54, 133.5],
  ["M9", 405.54, 121.5], ["M9", 405.54, 127.5], ["M9", 405.54, 133.5],
  ["M9", 45.54, 161.5], ["M9", 45.54, 167.5], ["M9", 45.54, 173.5],
  ["M9", 125.54, 161.5], ["M9", 125.54, 167.5], ["M9", 125.54, 173.5],
  ["M9", 205.54, 161.5], ["M9", 205.54, 167.5], ["M9", 205.54, 173.5],
  ["M9", 285.54, 161.5], ["M9", 285.54, 167.5], ["M9", 285.54, 173.5],
  ["M9", 365.54, 161.5], ["M9", 365.54, 167.5], ["M9", 365.54, 173.5],
  ["M9", 5.54, 201.5], ["M9", 5.54, 207.5], ["M9", 5.54, 213.5],
  ["M9", 85.54, 201.5], ["M9", 85.54, 207.5], ["M9", 85.54, 213.5],
  ["M9", 165.54, 201.5], ["M9", 165.54, 207.5], ["M9", 165.54, 213.5],
  ["M9", 245.54, 201.5], ["M9", 245.54, 207.5], ["M9", 245.54, 213.5],
  ["M9", 325.54, 201.5], ["M9", 325.54, 207.5], ["M9", 325.54, 213.5],
  ["M9", 405.54, 201.5], ["M9", 405.54, 207.5], ["M9", 405.54, 213.5],
  ["M9", 45.54, 241.5], ["M9", 45.54, 247.5], ["M9", 45.54, 253.5],
  ["M9", 125.54, 241.5], ["M9", 125.54, 247.5], ["M9", 125.54, 253.5],
  ["M9", 205.54, 241.5], ["M9", 205.54, 247.5], ["M9", 205.54, 253.5],
  ["M9", 285.54, 241.5], ["M9", 285.54, 247.5], ["M9", 285.54, 253.5],
  ["M9", 365.54, 241.5], ["M9", 365.54, 247.5], ["M9", 365.54, 253.5]
]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan pins take the budgets of the receive inputs and the RAS outputs
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.450]

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request$*"]
reason = "request level, csr_clk to clk, through u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge$*"]
reason = "acknowledge level, clk to csr_clk, through u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["log_reset$*"]
reason = "core reset level, clk to csr_clk, through u_sync_core_reset, so that an access waits while the core is in reset; synthesis merges the core_reset register into its kept copy log_reset, which then drives the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*"]
reason = "address, write data and direction are held from the request until the acknowledge, and copied when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_*"]
reason = "read data and error are held from the end of the access, and taken when the synchronized acknowledge completes the request"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "each pin reaches only the two flops of its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives every reset from the pin and holds it while it shifts"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "register addresses are in bytes and every register is a word, so bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
         "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register field reaches above bit 19, and write data outside a register's fields is ignored"

[[coverage.exclude]]
module = "tlc_report"
text = ["sum > 6'd15 ? 4'd15"]
reason = "at most 11 reports are offered in a cycle and at most 4 overflow events come with them, so no counter's sum exceeds 15"
