# 16 Gb/s GRADE
# Periods in ps. Each lane's recovered clock is taken 300 ppm fast.
set ::core_period 1000
set ::lane_period 999.7

# Clock crossings and reset assertion are bounded at 0.8 of the core period.
set ::crossing_bound 800
