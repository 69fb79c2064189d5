include = ["signoff/d2d_rx_18g.limits.toml", "signoff/d2d_rx.power.toml", "signoff/d2d_rx.common.toml"]
design = "designs/d2d_rx_18g.json"

# PARTITION
# The partition's power is that of its own run at the same grade.
[[macro]]
name = "d2d_lane"
lef = "build/d2d_lane/views/d2d_lane.lef"
gds = "build/d2d_lane/views/d2d_lane.gds"
lib = { slow = "build/d2d_lane/views/d2d_lane_slow.lib", typical = "build/d2d_lane/views/d2d_lane_typical.lib", fast = "build/d2d_lane/views/d2d_lane_fast.lib" }
report = "build/signoff/d2d_lane_18g/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_rx.shift.sdc"]
