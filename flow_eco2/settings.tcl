# rau_eco2: the idle-flush ECO on release 1.2's routed database, read over the release's settings by the ECO
# stages and by the hold repair stage after them; cells, layers and fill stay the release's (no SLVT)

# hold repair on the routed and extracted database, as for the speed grade: it reads the extraction at each corner
# and aims past the 5 ps of the plan (release 1.2 left 1.7 ps at FF)
set hold_eco_corners {SS TT FF}
set hold_eco_margin 8.0

# drive repair of the nets that the ECO touches, before they are placed and routed: the slew and capacitance
# limits less this share in percent, since the placement estimate reads slews below the routed extraction
set eco_slew_margin 20
