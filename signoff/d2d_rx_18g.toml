include = ["signoff/d2d_rx_18g.limits.toml", "signoff/d2d_rx.power.toml", "signoff/d2d_rx.common.toml"]
design = "designs/d2d_rx_18g.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_18g.sdc", "constraints/d2d_rx.shift.sdc"]
