include = "signoff/top.limits.toml"
design = "designs/top.json"

[vars]
odb = "build/top/results/asap7/top/base/6_final.odb"
lane_views = "build/lane/abstract"
lane_results = "build/lane/results/asap7/lane/base"

[files]
synth = "build/top/results/asap7/top/base/1_2_yosys.v"
odb = "$odb"
gds = "build/top/results/asap7/top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The lane partition, hardened once and placed four times. Its views are written by
# 'make lane-abstract', one corner to a session, from a constraint file without a
# driving cell on the clock port.
[[macro]]
name = "mpa_lane"
lef = "$lane_views/mpa_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/mpa_lane_slow.lib", typical = "$lane_views/mpa_lane_typical.lib", fast = "$lane_views/mpa_lane_fast.lib" }
report = "build/signoff/lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties the top's own scan outputs low"
