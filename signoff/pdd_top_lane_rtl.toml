# The lane stands as its RTL ports, before its views are built
[[macro]]
name = "pdd_lane"
