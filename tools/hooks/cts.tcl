# The tree builder trades skew for slack on data paths unless it is bounded, and the
# bound includes its own reserve for routing. 45 ps leaves room under the 60 ps limit
# for the spread that extraction adds.
lappend tree_options -max_skew 45
