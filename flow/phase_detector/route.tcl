# The top routes over the slices on Metal5 and TopMetal1, where the slices leave them free. With 65% of Metal2 and
# 50% of Metal3 held back, a trial global route overflowed by 17,832 over the centre slices; with the reserves
# below it overflowed by 7,009 after three passes, so these go to the full run.
set route_top_layer TopMetal1
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
