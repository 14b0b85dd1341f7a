# The lane stands as CI's views of its own placed lane, for the early sign-off
# They carry the lane's arcs without measured margins, so they serve the constraint checks and no timing figure.
[[macro]]
name = "pdd_lane"
lef = "$build/pdd_lane/pdd_lane.lef"
lib = { slow = "$build/pdd_lane/pdd_lane_SS.lib", typical = "$build/pdd_lane/pdd_lane_TT.lib", fast = "$build/pdd_lane/pdd_lane_FF.lib" }
