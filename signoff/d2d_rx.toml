include = ["signoff/d2d_rx.limits.toml", "signoff/d2d_rx.power.toml", "signoff/d2d_rx.common.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_16g.sdc", "constraints/d2d_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_16g.sdc", "constraints/d2d_rx.shift.sdc"]
