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
# flow/hsr_top/bumps.py from a database of the top
[power]
sources.VDD = [
  ["M9", 30.780, 11.260], ["M9", 30.780, 19.260], ["M9", 19.980, 11.260], ["M9", 19.980, 19.260], ["M9", 73.980, 11.260],
  ["M9", 73.980, 19.260], ["M9", 63.180, 11.260], ["M9", 63.180, 19.260], ["M9", 117.180, 11.260], ["M9", 117.180, 19.260],
  ["M9", 160.380, 11.260], ["M9", 160.380, 19.260], ["M9", 214.380, 11.260], ["M9", 214.380, 19.260], ["M9", 203.580, 11.260],
  ["M9", 203.580, 19.260], ["M9", 257.580, 11.260], ["M9", 257.580, 19.260], ["M9", 246.780, 11.260], ["M9", 246.780, 19.260],
  ["M9", 300.780, 11.260], ["M9", 300.780, 19.260], ["M9", 289.980, 11.260], ["M9", 289.980, 19.260], ["M9", 343.980, 11.260],
  ["M9", 343.980, 19.260], ["M9", 333.180, 11.260], ["M9", 333.180, 19.260], ["M9", 387.180, 11.260], ["M9", 387.180, 19.260],
  ["M9", 30.780, 56.260], ["M9", 30.780, 64.260], ["M9", 19.980, 56.260], ["M9", 19.980, 64.260], ["M9", 73.980, 56.260],
  ["M9", 73.980, 64.260], ["M9", 63.180, 56.260], ["M9", 63.180, 64.260], ["M9", 117.180, 56.260], ["M9", 117.180, 64.260],
  ["M9", 160.380, 56.260], ["M9", 160.380, 64.260], ["M9", 214.380, 56.260], ["M9", 214.380, 64.260], ["M9", 203.580, 56.260],
  ["M9", 203.580, 64.260], ["M9", 257.580, 56.260], ["M9", 257.580, 64.260], ["M9", 246.780, 56.260], ["M9", 246.780, 64.260],
  ["M9", 300.780, 56.260], ["M9", 300.780, 64.260], ["M9", 289.980, 56.260], ["M9", 289.980, 64.260], ["M9", 343.980, 56.260],
  ["M9", 343.980, 64.260], ["M9", 333.180, 56.260], ["M9", 333.180, 64.260], ["M9", 387.180, 56.260], ["M9", 387.180, 64.260],
  ["M9", 30.780, 101.260], ["M9", 30.780, 109.260], ["M9", 19.980, 101.260], ["M9", 19.980, 109.260], ["M9", 73.980, 101.260],
  ["M9", 73.980, 109.260], ["M9", 63.180, 101.260], ["M9", 63.180, 109.260], ["M9", 117.180, 101.260], ["M9", 117.180, 109.260],
  ["M9", 160.380, 101.260], ["M9", 160.380, 109.260], ["M9", 214.380, 101.260], ["M9", 214.380, 109.260], ["M9", 203.580, 101.260],
  ["M9", 203.580, 109.260], ["M9", 257.580, 101.260], ["M9", 257.580, 109.260], ["M9", 246.780, 101.260], ["M9", 246.780, 109.260],
  ["M9", 300.780, 101.260], ["M9", 300.780, 109.260], ["M9", 289.980, 101.260], ["M9", 289.980, 109.260], ["M9", 343.980, 101.260],
  ["M9", 343.980, 109.260], ["M9", 333.180, 101.260], ["M9", 333.180, 109.260], ["M9", 387.180, 101.260], ["M9", 387.180, 109.260],
  ["M9", 30.780, 146.260], ["M9", 30.780, 154.260], ["M9", 19.980, 146.260], ["M9", 19.980, 154.260], ["M9", 73.980, 146.260],
  ["M9", 73.980, 154.260], ["M9", 63.180, 146.260], ["M9", 63.180, 154.260], ["M9", 117.180, 146.260], ["M9", 117.180, 154.260],
  ["M9", 160.380, 146.260], ["M9", 160.380, 154.260], ["M9", 214.380, 146.260], ["M9", 214.380, 154.260], ["M9", 203.580, 146.260],
  ["M9", 203.580, 154.260], ["M9", 257.580, 146.260], ["M9", 257.580, 154.260], ["M9", 246.780, 146.260], ["M9", 246.780, 154.260],
  ["M9", 300.780, 146.260], ["M9", 300.780, 154.260], ["M9", 289.980, 146.260], ["M9", 289.980, 154.260], ["M9", 343.980, 146.260],
  ["M9", 343.980, 154.260], ["M9", 333.180, 146.260], ["M9", 333.180, 154.260], ["M9", 387.180, 146.260], ["M9", 387.180, 154.260],
  ["M9", 30.780, 191.260], ["M9", 30.780, 199.260], ["M9", 19.980, 191.260], ["M9", 19.980, 199.260], ["M9", 73.980, 191.260],
  ["M9", 73.980, 199.260], ["M9", 63.180, 191.260], ["M9", 63.180, 199.260], ["M9", 117.180, 191.260], ["M9", 117.180, 199.260],
  ["M9", 160.380, 191.260], ["M9", 160.380, 199.260], ["M9", 214.380, 191.260], ["M9", 214.380, 199.260], ["M9", 203.580, 191.260],
  ["M9", 203.580, 199.260], ["M9", 257.580, 191.260], ["M9", 257.580, 199.260], ["M9", 246.780, 191.260], ["M9", 246.780, 199.260],
  ["M9", 300.780, 191.260], ["M9", 300.780, 199.260], ["M9", 289.980, 191.260], ["M9", 289.980, 199.260], ["M9", 343.980, 191.260],
  ["M9", 343.980, 199.260], ["M9", 333.180, 191.260], ["M9", 333.180, 199.260], ["M9", 387.180, 191.260], ["M9", 387.180, 199.260],
  ["M9", 30.780, 236.260], ["M9", 30.780, 244.260], ["M9", 19.980, 236.260], ["M9", 19.980, 244.260], ["M9", 73.980, 236.260],
  ["M9", 73.980, 244.260], ["M9", 63.180, 236.260], ["M9", 63.180, 244.260], ["M9", 117.180, 236.260], ["M9", 117.180, 244.260],
  ["M9", 160.380, 236.260], ["M9", 160.380, 244.260], ["M9", 214.380, 236.260], ["M9", 214.380, 244.260], ["M9", 203.580, 236.260],
  ["M9", 203.580, 244.260], ["M9", 257.580, 236.260], ["M9", 257.580, 244.260], ["M9", 246.780, 236.260], ["M9", 246.780, 244.260],
  ["M9", 300.780, 236.260], ["M9", 300.780, 244.260], ["M9", 289.980, 236.260], ["M9", 289.980, 244.260], ["M9", 343.980, 236.260],
  ["M9", 343.980, 244.260], ["M9", 333.180, 236.260], ["M9", 333.180, 244.260], ["M9", 387.180, 236.260], ["M9", 387.180, 244.260],
  ["M9", 30.780, 281.260], ["M9", 30.780, 289.260], ["M9", 19.980, 281.260], ["M9", 19.980, 289.260], ["M9", 73.980, 281.260],
  ["M9", 73.980, 289.260], ["M9", 63.180, 281.260], ["M9", 63.180, 289.260], ["M9", 117.180, 281.260], ["M9", 117.180, 289.260],
  ["M9", 160.380, 281.260], ["M9", 160.380, 289.260], ["M9", 214.380, 281.260], ["M9", 214.380, 289.260], ["M9", 203.580, 281.260],
  ["M9", 203.580, 289.260], ["M9", 257.580, 281.260], ["M9", 257.580, 289.260], ["M9", 246.780, 281.260], ["M9", 246.780, 289.260],
  ["M9", 300.780, 281.260], ["M9", 300.780, 289.260], ["M9", 289.980, 281.260], ["M9", 289.980, 289.260], ["M9", 343.980, 281.260],
  ["M9", 343.980, 289.260], ["M9", 333.180, 281.260], ["M9", 333.180, 289.260], ["M9", 387.180, 281.260], ["M9", 387.180, 289.260],
]
sources.VSS = [
  ["M9", 46.980, 33.760], ["M9", 46.980, 41.760], ["M9", 100.980, 33.760], ["M9", 100.980, 41.760], ["M9", 90.180, 33.760],
  ["M9", 90.180, 41.760], ["M9", 144.180, 33.760], ["M9", 144.180, 41.760], ["M9", 133.380, 33.760], ["M9", 133.380, 41.760],
  ["M9", 187.380, 33.760], ["M9", 187.380, 41.760], ["M9", 176.580, 33.760], ["M9", 176.580, 41.760], ["M9", 230.580, 33.760],
  ["M9", 230.580, 41.760], ["M9", 219.780, 33.760], ["M9", 219.780, 41.760], ["M9", 273.780, 33.760], ["M9", 273.780, 41.760],
  ["M9", 316.980, 33.760], ["M9", 316.980, 41.760], ["M9", 370.980, 33.760], ["M9", 370.980, 41.760], ["M9", 360.180, 33.760],
  ["M9", 360.180, 41.760], ["M9", 46.980, 78.760], ["M9", 46.980, 86.760], ["M9", 100.980, 78.760], ["M9", 100.980, 86.760],
  ["M9", 90.180, 78.760], ["M9", 90.180, 86.760], ["M9", 144.180, 78.760], ["M9", 144.180, 86.760], ["M9", 133.380, 78.760],
  ["M9", 133.380, 86.760], ["M9", 187.380, 78.760], ["M9", 187.380, 86.760], ["M9", 176.580, 78.760], ["M9", 176.580, 86.760],
  ["M9", 230.580, 78.760], ["M9", 230.580, 86.760], ["M9", 219.780, 78.760], ["M9", 219.780, 86.760], ["M9", 273.780, 78.760],
  ["M9", 273.780, 86.760], ["M9", 316.980, 78.760], ["M9", 316.980, 86.760], ["M9", 370.980, 78.760], ["M9", 370.980, 86.760],
  ["M9", 360.180, 78.760], ["M9", 360.180, 86.760], ["M9", 46.980, 123.760], ["M9", 46.980, 131.760], ["M9", 100.980, 123.760],
  ["M9", 100.980, 131.760], ["M9", 90.180, 123.760], ["M9", 90.180, 131.760], ["M9", 144.180, 123.760], ["M9", 144.180, 131.760],
  ["M9", 133.380, 123.760], ["M9", 133.380, 131.760], ["M9", 187.380, 123.760], ["M9", 187.380, 131.760], ["M9", 176.580, 123.760],
  ["M9", 176.580, 131.760], ["M9", 230.580, 123.760], ["M9", 230.580, 131.760], ["M9", 219.780, 123.760], ["M9", 219.780, 131.760],
  ["M9", 273.780, 123.760], ["M9", 273.780, 131.760], ["M9", 316.980, 123.760], ["M9", 316.980, 131.760], ["M9", 370.980, 123.760],
  ["M9", 370.980, 131.760], ["M9", 360.180, 123.760], ["M9", 360.180, 131.760], ["M9", 46.980, 168.760], ["M9", 46.980, 176.760],
  ["M9", 100.980, 168.760], ["M9", 100.980, 176.760], ["M9", 90.180, 168.760], ["M9", 90.180, 176.760], ["M9", 144.180, 168.760],
  ["M9", 144.180, 176.760], ["M9", 133.380, 168.760], ["M9", 133.380, 176.760], ["M9", 187.380, 168.760], ["M9", 187.380, 176.760],
  ["M9", 176.580, 168.760], ["M9", 176.580, 176.760], ["M9", 230.580, 168.760], ["M9", 230.580, 176.760], ["M9", 219.780, 168.760],
  ["M9", 219.780, 176.760], ["M9", 273.780, 168.760], ["M9", 273.780, 176.760], ["M9", 316.980, 168.760], ["M9", 316.980, 176.760],
  ["M9", 370.980, 168.760], ["M9", 370.980, 176.760], ["M9", 360.180, 168.760], ["M9", 360.180, 176.760], ["M9", 46.980, 213.760],
  ["M9", 46.980, 221.760], ["M9", 100.980, 213.760], ["M9", 100.980, 221.760], ["M9", 90.180, 213.760], ["M9", 90.180, 221.760],
  ["M9", 144.180, 213.760], ["M9", 144.180, 221.760], ["M9", 133.380, 213.760], ["M9", 133.380, 221.760], ["M9", 187.380, 213.760],
  ["M9", 187.380, 221.760], ["M9", 176.580, 213.760], ["M9", 176.580, 221.760], ["M9", 230.580, 213.760], ["M9", 230.580, 221.760],
  ["M9", 219.780, 213.760], ["M9", 219.780, 221.760], ["M9", 273.780, 213.760], ["M9", 273.780, 221.760], ["M9", 316.980, 213.760],
  ["M9", 316.980, 221.760], ["M9", 370.980, 213.760], ["M9", 370.980, 221.760], ["M9", 360.180, 213.760], ["M9", 360.180, 221.760],
  ["M9", 46.980, 258.760], ["M9", 46.980, 266.760], ["M9", 100.980, 258.760], ["M9", 100.980, 266.760], ["M9", 90.180, 258.760],
  ["M9", 90.180, 266.760], ["M9", 144.180, 258.760], ["M9", 144.180, 266.760], ["M9", 133.380, 258.760], ["M9", 133.380, 266.760],
  ["M9", 187.380, 258.760], ["M9", 187.380, 266.760], ["M9", 176.580, 258.760], ["M9", 176.580, 266.760], ["M9", 230.580, 258.760],
  ["M9", 230.580, 266.760], ["M9", 219.780, 258.760], ["M9", 219.780, 266.760], ["M9", 273.780, 258.760], ["M9", 273.780, 266.760],
  ["M9", 316.980, 258.760], ["M9", 316.980, 266.760], ["M9", 370.980, 258.760], ["M9", 370.980, 266.760], ["M9", 360.180, 258.760],
  ["M9", 360.180, 266.760],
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
from = ["u_ring_top*ring_reset_n", "u_ring_top.part_ring_rst_n", "u_ring_top*setting_toggle", "u_ring_top*snapshot_request"]
reason = "ring reset, setting toggle and snapshot request, each through a two-flop synchronizer into clk; the ring reset flop drives the part_ring_rst_n output and is named after it once laid out"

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
