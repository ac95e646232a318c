# ----------------------------------------------------------------------
# limits.tcl    Clock and lane limits of the layout, ps
# ----------------------------------------------------------------------

set core_insertion_limit 380.0
set core_skew_limit      60.0
set cfg_insertion_limit  450.0
set rx_insertion_limit   100.0
set capture_spread_limit 20.0
set lane_spread_limit    100.0
set lane_skew_limit      30.0

set channels  {a b}
set tx_lanes  {ca wd0 wd1}
