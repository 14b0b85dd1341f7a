# The lane is hardened once and placed four times
[[macro]]
name = "pdd_lane"
lef = "build/pdd_lane/pdd_lane.lef"
gds = "build/pdd_lane/final.gds"
lib = { slow = "build/pdd_lane/pdd_lane_SS.lib", typical = "build/pdd_lane/pdd_lane_TT.lib", fast = "build/pdd_lane/pdd_lane_FF.lib" }
