# second eco round on the routed database, by flow/eco_hold.tcl, with the corners, retries and neighbourhood of
# flow/eco.mk
# hold is repaired to this margin at every corner of ECO_CORNERS, and the round does nothing while hold meets it.
# It is 0, so that the round acts only on a miss: on final-4 its route did not converge.
export ECO_HOLD_ROUND_MARGIN = 0
# passes of its detailed route, after which a violation left on a net that it routed fails the round. Further
# passes on final-4 and final-5 left the router's count of violations elsewhere unchanged.
export ECO_HOLD_ROUTE_PASSES = 1
# the specification's clock-pin slew at TT, which the round holds with this margin on its own extraction
export ECO_CLOCK_PIN_SLEW = 60
export ECO_CLOCK_PIN_SLEW_MARGIN = 1
