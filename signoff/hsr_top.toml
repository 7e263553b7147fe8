include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"

[vars]
part_views = "build/hsr_top/part_views"
part_build = "build/hsr_part/results/asap7/hsr_part/base"

[files]
synth = "build/hsr_top/results/asap7/hsr_top/base/1_2_yosys.v"
odb = "build/hsr_top/results/asap7/hsr_top/base/6_final.odb"
gds = "build/hsr_top/results/asap7/hsr_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/hsr_top/hsr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hsr_top/hsr_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "hsr_part"
lef = "$part_views/hsr_part.lef"
gds = "$part_build/6_final.gds"
lib = { slow = "$part_views/hsr_part_slow.lib", typical = "$part_views/hsr_part_typ.lib", fast = "$part_views/hsr_part_fast.lib" }

# POWER
# Feed points on the M9 straps under 63 VDD and 48 VSS bumps of 16 um, 45 um apart on each rail, written by
# flow/hsr_top/bumps.py from the floorplan database of the top with 130.42 um partitions (top-grt-6)
[power]
sources.VDD = [
  ["M9", 30.780, 21.250], ["M9", 30.780, 29.250], ["M9", 19.980, 21.250], ["M9", 19.980, 29.250], ["M9", 73.980, 21.250],
  ["M9", 73.980, 29.250], ["M9", 63.180, 21.250], ["M9", 63.180, 29.250], ["M9", 117.180, 21.250], ["M9", 117.180, 29.250],
  ["M9", 160.380, 21.250], ["M9", 160.380, 29.250], ["M9", 214.380, 21.250], ["M9", 214.380, 29.250], ["M9", 203.580, 21.250],
  ["M9", 203.580, 29.250], ["M9", 257.580, 21.250], ["M9", 257.580, 29.250], ["M9", 246.780, 21.250], ["M9", 246.780, 29.250],
  ["M9", 300.780, 21.250], ["M9", 300.780, 29.250], ["M9", 289.980, 21.250], ["M9", 289.980, 29.250], ["M9", 343.980, 21.250],
  ["M9", 343.980, 29.250], ["M9", 333.180, 21.250], ["M9", 333.180, 29.250], ["M9", 387.180, 21.250], ["M9", 387.180, 29.250],
  ["M9", 30.780, 66.250], ["M9", 30.780, 74.250], ["M9", 19.980, 66.250], ["M9", 19.980, 74.250], ["M9", 73.980, 66.250],
  ["M9", 73.980, 74.250], ["M9", 63.180, 66.250], ["M9", 63.180, 74.250], ["M9", 117.180, 66.250], ["M9", 117.180, 74.250],
  ["M9", 160.380, 66.250], ["M9", 160.380, 74.250], ["M9", 214.380, 66.250], ["M9", 214.380, 74.250], ["M9", 203.580, 66.250],
  ["M9", 203.580, 74.250], ["M9", 257.580, 66.250], ["M9", 257.580, 74.250], ["M9", 246.780, 66.250], ["M9", 246.780, 74.250],
  ["M9", 300.780, 66.250], ["M9", 300.780, 74.250], ["M9", 289.980, 66.250], ["M9", 289.980, 74.250], ["M9", 343.980, 66.250],
  ["M9", 343.980, 74.250], ["M9", 333.180, 66.250], ["M9", 333.180, 74.250], ["M9", 387.180, 66.250], ["M9", 387.180, 74.250],
  ["M9", 30.780, 111.250], ["M9", 30.780, 119.250], ["M9", 19.980, 111.250], ["M9", 19.980, 119.250], ["M9", 73.980, 111.250],
  ["M9", 73.980, 119.250], ["M9", 63.180, 111.250], ["M9", 63.180, 119.250], ["M9", 117.180, 111.250], ["M9", 117.180, 119.250],
  ["M9", 160.380, 111.250], ["M9", 160.380, 119.250], ["M9", 214.380, 111.250], ["M9", 214.380, 119.250], ["M9", 203.580, 111.250],
  ["M9", 203.580, 119.250], ["M9", 257.580, 111.250], ["M9", 257.580, 119.250], ["M9", 246.780, 111.250], ["M9", 246.780, 119.250],
  ["M9", 300.780, 111.250], ["M9", 300.780, 119.250], ["M9", 289.980, 111.250], ["M9", 289.980, 119.250], ["M9", 343.980, 111.250],
  ["M9", 343.980, 119.250], ["M9", 333.180, 111.250], ["M9", 333.180, 119.250], ["M9", 387.180, 111.250], ["M9", 387.180, 119.250],
  ["M9", 30.780, 156.250], ["M9", 30.780, 164.250], ["M9", 19.980, 156.250], ["M9", 19.980, 164.250], ["M9", 73.980, 156.250],
  ["M9", 73.980, 164.250], ["M9", 63.180, 156.250], ["M9", 63.180, 164.250], ["M9", 117.180, 156.250], ["M9", 117.180, 164.250],
  ["M9", 160.380, 156.250], ["M9", 160.380, 164.250], ["M9", 214.380, 156.250], ["M9", 214.380, 164.250], ["M9", 203.580, 156.250],
  ["M9", 203.580, 164.250], ["M9", 257.580, 156.250], ["M9", 257.580, 164.250], ["M9", 246.780, 156.250], ["M9", 246.780, 164.250],
  ["M9", 300.780, 156.250], ["M9", 300.780, 164.250], ["M9", 289.980, 156.250], ["M9", 289.980, 164.250], ["M9", 343.980, 156.250],
  ["M9", 343.980, 164.250], ["M9", 333.180, 156.250], ["M9", 333.180, 164.250], ["M9", 387.180, 156.250], ["M9", 387.180, 164.250],
  ["M9", 30.780, 201.250], ["M9", 30.780, 209.250], ["M9", 19.980, 201.250], ["M9", 19.980, 209.250], ["M9", 73.980, 201.250],
  ["M9", 73.980, 209.250], ["M9", 63.180, 201.250], ["M9", 63.180, 209.250], ["M9", 117.180, 201.250], ["M9", 117.180, 209.250],
  ["M9", 160.380, 201.250], ["M9", 160.380, 209.250], ["M9", 214.380, 201.250], ["M9", 214.380, 209.250], ["M9", 203.580, 201.250],
  ["M9", 203.580, 209.250], ["M9", 257.580, 201.250], ["M9", 257.580, 209.250], ["M9", 246.780, 201.250], ["M9", 246.780, 209.250],
  ["M9", 300.780, 201.250], ["M9", 300.780, 209.250], ["M9", 289.980, 201.250], ["M9", 289.980, 209.250], ["M9", 343.980, 201.250],
  ["M9", 343.980, 209.250], ["M9", 333.180, 201.250], ["M9", 333.180, 209.250], ["M9", 387.180, 201.250], ["M9", 387.180, 209.250],
  ["M9", 30.780, 246.250], ["M9", 30.780, 254.250], ["M9", 19.980, 246.250], ["M9", 19.980, 254.250], ["M9", 73.980, 246.250],
  ["M9", 73.980, 254.250], ["M9", 63.180, 246.250], ["M9", 63.180, 254.250], ["M9", 117.180, 246.250], ["M9", 117.180, 254.250],
  ["M9", 160.380, 246.250], ["M9", 160.380, 254.250], ["M9", 214.380, 246.250], ["M9", 214.380, 254.250], ["M9", 203.580, 246.250],
  ["M9", 203.580, 254.250], ["M9", 257.580, 246.250], ["M9", 257.580, 254.250], ["M9", 246.780, 246.250], ["M9", 246.780, 254.250],
  ["M9", 300.780, 246.250], ["M9", 300.780, 254.250], ["M9", 289.980, 246.250], ["M9", 289.980, 254.250], ["M9", 343.980, 246.250],
  ["M9", 343.980, 254.250], ["M9", 333.180, 246.250], ["M9", 333.180, 254.250], ["M9", 387.180, 246.250], ["M9", 387.180, 254.250],
  ["M9", 30.780, 291.250], ["M9", 30.780, 299.250], ["M9", 19.980, 291.250], ["M9", 19.980, 299.250], ["M9", 73.980, 291.250],
  ["M9", 73.980, 299.250], ["M9", 63.180, 291.250], ["M9", 63.180, 299.250], ["M9", 117.180, 291.250], ["M9", 117.180, 299.250],
  ["M9", 160.380, 291.250], ["M9", 160.380, 299.250], ["M9", 214.380, 291.250], ["M9", 214.380, 299.250], ["M9", 203.580, 291.250],
  ["M9", 203.580, 299.250], ["M9", 257.580, 291.250], ["M9", 257.580, 299.250], ["M9", 246.780, 291.250], ["M9", 246.780, 299.250],
  ["M9", 300.780, 291.250], ["M9", 300.780, 299.250], ["M9", 289.980, 291.250], ["M9", 289.980, 299.250], ["M9", 343.980, 291.250],
  ["M9", 343.980, 299.250], ["M9", 333.180, 291.250], ["M9", 333.180, 299.250], ["M9", 387.180, 291.250], ["M9", 387.180, 299.250],
]
sources.VSS = [
  ["M9", 46.980, 43.750], ["M9", 46.980, 51.750], ["M9", 100.980, 43.750], ["M9", 100.980, 51.750], ["M9", 90.180, 43.750],
  ["M9", 90.180, 51.750], ["M9", 144.180, 43.750], ["M9", 144.180, 51.750], ["M9", 133.380, 43.750], ["M9", 133.380, 51.750],
  ["M9", 187.380, 43.750], ["M9", 187.380, 51.750], ["M9", 176.580, 43.750], ["M9", 176.580, 51.750], ["M9", 230.580, 43.750],
  ["M9", 230.580, 51.750], ["M9", 219.780, 43.750], ["M9", 219.780, 51.750], ["M9", 273.780, 43.750], ["M9", 273.780, 51.750],
  ["M9", 316.980, 43.750], ["M9", 316.980, 51.750], ["M9", 370.980, 43.750], ["M9", 370.980, 51.750], ["M9", 360.180, 43.750],
  ["M9", 360.180, 51.750], ["M9", 46.980, 88.750], ["M9", 46.980, 96.750], ["M9", 100.980, 88.750], ["M9", 100.980, 96.750],
  ["M9", 90.180, 88.750], ["M9", 90.180, 96.750], ["M9", 144.180, 88.750], ["M9", 144.180, 96.750], ["M9", 133.380, 88.750],
  ["M9", 133.380, 96.750], ["M9", 187.380, 88.750], ["M9", 187.380, 96.750], ["M9", 176.580, 88.750], ["M9", 176.580, 96.750],
  ["M9", 230.580, 88.750], ["M9", 230.580, 96.750], ["M9", 219.780, 88.750], ["M9", 219.780, 96.750], ["M9", 273.780, 88.750],
  ["M9", 273.780, 96.750], ["M9", 316.980, 88.750], ["M9", 316.980, 96.750], ["M9", 370.980, 88.750], ["M9", 370.980, 96.750],
  ["M9", 360.180, 88.750], ["M9", 360.180, 96.750], ["M9", 46.980, 133.750], ["M9", 46.980, 141.750], ["M9", 100.980, 133.750],
  ["M9", 100.980, 141.750], ["M9", 90.180, 133.750], ["M9", 90.180, 141.750], ["M9", 144.180, 133.750], ["M9", 144.180, 141.750],
  ["M9", 133.380, 133.750], ["M9", 133.380, 141.750], ["M9", 187.380, 133.750], ["M9", 187.380, 141.750], ["M9", 176.580, 133.750],
  ["M9", 176.580, 141.750], ["M9", 230.580, 133.750], ["M9", 230.580, 141.750], ["M9", 219.780, 133.750], ["M9", 219.780, 141.750],
  ["M9", 273.780, 133.750], ["M9", 273.780, 141.750], ["M9", 316.980, 133.750], ["M9", 316.980, 141.750], ["M9", 370.980, 133.750],
  ["M9", 370.980, 141.750], ["M9", 360.180, 133.750], ["M9", 360.180, 141.750], ["M9", 46.980, 178.750], ["M9", 46.980, 186.750],
  ["M9", 100.980, 178.750], ["M9", 100.980, 186.750], ["M9", 90.180, 178.750], ["M9", 90.180, 186.750], ["M9", 144.180, 178.750],
  ["M9", 144.180, 186.750], ["M9", 133.380, 178.750], ["M9", 133.380, 186.750], ["M9", 187.380, 178.750], ["M9", 187.380, 186.750],
  ["M9", 176.580, 178.750], ["M9", 176.580, 186.750], ["M9", 230.580, 178.750], ["M9", 230.580, 186.750], ["M9", 219.780, 178.750],
  ["M9", 219.780, 186.750], ["M9", 273.780, 178.750], ["M9", 273.780, 186.750], ["M9", 316.980, 178.750], ["M9", 316.980, 186.750],
  ["M9", 370.980, 178.750], ["M9", 370.980, 186.750], ["M9", 360.180, 178.750], ["M9", 360.180, 186.750], ["M9", 46.980, 223.750],
  ["M9", 46.980, 231.750], ["M9", 100.980, 223.750], ["M9", 100.980, 231.750], ["M9", 90.180, 223.750], ["M9", 90.180, 231.750],
  ["M9", 144.180, 223.750], ["M9", 144.180, 231.750], ["M9", 133.380, 223.750], ["M9", 133.380, 231.750], ["M9", 187.380, 223.750],
  ["M9", 187.380, 231.750], ["M9", 176.580, 223.750], ["M9", 176.580, 231.750], ["M9", 230.580, 223.750], ["M9", 230.580, 231.750],
  ["M9", 219.780, 223.750], ["M9", 219.780, 231.750], ["M9", 273.780, 223.750], ["M9", 273.780, 231.750], ["M9", 316.980, 223.750],
  ["M9", 316.980, 231.750], ["M9", 370.980, 223.750], ["M9", 370.980, 231.750], ["M9", 360.180, 223.750], ["M9", 360.180, 231.750],
  ["M9", 46.980, 268.750], ["M9", 46.980, 276.750], ["M9", 100.980, 268.750], ["M9", 100.980, 276.750], ["M9", 90.180, 268.750],
  ["M9", 90.180, 276.750], ["M9", 144.180, 268.750], ["M9", 144.180, 276.750], ["M9", 133.380, 268.750], ["M9", 133.380, 276.750],
  ["M9", 187.380, 268.750], ["M9", 187.380, 276.750], ["M9", 176.580, 268.750], ["M9", 176.580, 276.750], ["M9", 230.580, 268.750],
  ["M9", 230.580, 276.750], ["M9", 219.780, 268.750], ["M9", 219.780, 276.750], ["M9", 273.780, 268.750], ["M9", 273.780, 276.750],
  ["M9", 316.980, 268.750], ["M9", 316.980, 276.750], ["M9", 370.980, 268.750], ["M9", 370.980, 276.750], ["M9", 360.180, 268.750],
  ["M9", 360.180, 276.750],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top*ring_r*t_n", "u_ring_top*setting_toggle", "u_ring_top*snapshot_request"]
reason = "ring reset, setting toggle and snapshot request, each through a two-flop synchronizer into clk; the ring reset register (ring_reset_n in the RTL) drives the part_ring_rst_n output and takes that name in the netlist, so the pattern names both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top*reload_request", "u_ring_top*snapshot_ack"]
reason = "reload request and snapshot acknowledge, each through a two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top*enable_setting"]
reason = "PART_ENABLE is held in ring_clk and taken by clk only when the synchronized setting toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top*snapshot_hold"]
reason = "the KILL_ERRORS snapshot is held in clk and taken by ring_clk only after the synchronized acknowledge"
