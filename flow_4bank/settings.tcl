# the four-bank derivative, read over the release's settings

set design_top rau_4bank

# floorplan
# outline fixed before the first placement, from the derivative's own synthesis: 22 steps of 8.64 um wide and
# 495 rows tall inside the release's margin, 1.400 times as wide as tall at 55.3% starting utilization; the
# four bank columns stand side by side, each tag SRAM across its bank's channel from the data SRAM
set die_width 190.080
set die_height 135.810

# hold repair on the routed database, as planned for the speed grade: it reads the extraction at each corner and
# aims past the 5 ps of the plan
set hold_eco_corners {SS TT FF}
set hold_eco_margin 8.0
