# dpdc_chan ECO margins

# Repair hold to 1 ps
# The shift session's two hold buffers for the east-edge ports obs_pop and rst_dfe_n left shorts
# among the port wires that the router could not clear in 64 passes (release build of release 1.1).
# The session reads sign-off's hold within 0.1 ps, and every internal path had 4 ps or more there.
set eco_hold_margin_ps 1
