include = ["signoff/d2d_lane.limits.toml", "signoff/d2d_lane.common.toml"]
design = "designs/d2d_lane.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_16g.sdc", "constraints/d2d_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_16g.sdc", "constraints/d2d_lane.shift.sdc"]
