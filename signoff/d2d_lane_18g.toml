include = ["signoff/d2d_lane_18g.limits.toml", "signoff/d2d_lane.common.toml"]
design = "designs/d2d_lane_18g.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_lane.shift.sdc"]
