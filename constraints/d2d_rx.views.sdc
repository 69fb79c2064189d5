source constraints/d2d_rx.flow.sdc

# TIMING VIEW
# The flow leaves the PHY inputs' hold to sign-off, but the block's view must carry it to the chiplet.
unset_path_exceptions -hold -from [get_ports {phy*_valid phy*_word[*]}]
