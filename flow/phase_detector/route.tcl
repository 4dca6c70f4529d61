# Metal2 and Metal3 carry pin access, so global routing leaves them the most room.
set route_top_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
