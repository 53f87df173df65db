# fsp floorplan, placement and routing settings, read by the flow and by tests/check_floorplan.py
# Lengths are in um.

# Outline
set utilization 0.53
set utilization_tolerance 0.005
set aspect_target 1.2
set aspect_limit 1.4
set core_margin 1.08

# Strips and bands
set ingress_width 16.0
set egress_width 12.0
set control_band_min 20.0

# Macros
set point_macro fakeram7_2048x39
set ends_macro fakeregfile_128x64
set stack_macro fakeram7_64x28
set point_orientation R0
set side_orientation MY
set macro_halo 2.0
set stack_depth 125.0

# Mask-port flops
set port_flop_reach 10.0

# Placement regions
set lane_region_floor 30.0

# Pins
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.62
set timing_reweight_overflow 0.3
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set macro_blocked_layers {M1 M4}
set power_only_layers {M8 M9}
