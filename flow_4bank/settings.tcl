# the four-bank derivative, read over the release's settings

set design_top rau_4bank

# floorplan
# outline from the derivative's own synthesis: 22 steps of 8.64 um wide and 499 rows tall inside the release's
# margin, ratio 1.389 at 54.85% starting utilization; at 495 rows the ratio was 1.400 but the utilization 55.30%,
# outside the floorplan check's 54 +- 1%, and no other width step comes within both tolerances
set die_width 190.080
set die_height 136.890

# hold repair on the routed database, as planned for the speed grade: it reads the extraction at each corner and
# aims past the 5 ps of the plan
set hold_eco_corners {SS TT FF}
set hold_eco_margin 8.0
