# second eco round on the routed database, by flow/eco_hold.tcl, with the corners, retries and neighbourhood of
# flow/eco.mk
# hold endpoints under this margin at any corner of ECO_CORNERS get a delay cell, and the round does nothing
# while hold meets it. A top that times the block flat reads hold inside it 4 to 6 ps worse than the block alone.
export ECO_HOLD_ROUND_MARGIN = 10
# the router's last pass of the round, counted from 0, after which a violation left on a net that it routed fails
# the round; the router stops sooner once no violation is left. On the eco result of run final-9, after a DRT-1231
# that released 74 nets, the router went from 583 violations to 431, 421, 6 and 0 in passes 0 to 4, and the 418
# spacing markers on clock nets went in pass 3; two passes had left 18 violations on the round's nets.
# On the eco result of run final-14, passes 0 to 5 went from 395 violations to 395, 395, 4, 3 and 3, and left
# a spacing and an end-of-line marker between a clock net and VSS on M3, which sign-off's routing check failed.
export ECO_HOLD_ROUTE_PASSES = 20
# the specification's clock-pin slew at TT, which the round holds with this margin on its own extraction
export ECO_CLOCK_PIN_SLEW = 60
export ECO_CLOCK_PIN_SLEW_MARGIN = 1
# a clock pin still over it after its driver's swap gets a clock buffer of this cell, midway from that driver
export ECO_CLOCK_PIN_BUFFER = BUFx4f_ASAP7_75t_L
