# placement and repair
# timing repair may take SLVT cells on the late paths that synthesis left; the repair stage and the target
# check count their share
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ports
# setup repair at 1,000 ps took the buffer off ig_valid, so the port buffers are kept as placed
set port_buffers_kept 1

# finish
# the filler placer needs fillers of the SLVT implant beside SLVT cells
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# hold repair on the routed database
# it reads the extraction at each corner and aims past the 5 ps of the plan
set hold_eco_corners {SS TT FF}
set hold_eco_margin 8.0
