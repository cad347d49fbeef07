# The tree builder trades skew for slack on data paths unless it is bounded, and the
# bound includes its own reserve for routing. 45 ps leaves room under the 60 ps limit
# for the spread that extraction adds.
lappend tree_options -max_skew 45

# REPAIR PRICES
# With the netlist of the reset mask the tree stage's setup repair judged the clock out
# of reach (RSZ-9960) and stopped on the price of area (RSZ-9933) at -76 ps, with 20,971 um2
# still free. The core has room, so area is priced low and the ends within reach are closed
# where others still miss. The settings are stored in the database for the later stages.
set_opt_config -area_per_period 10 -close_reachable 1
