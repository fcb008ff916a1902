# second eco round on the routed database, by flow/eco_hold.tcl, with the corners, retries and neighbourhood of
# flow/eco.mk
# hold endpoints under this margin at any corner of ECO_CORNERS get a delay cell, and the round does nothing
# while hold meets it. A top that times the block flat reads hold inside it 4 to 6 ps worse than the block alone.
export ECO_HOLD_ROUND_MARGIN = 10
# the router's last pass of each route of the round, counted from 0, after which a violation left on a net that it routed
# sends the repair below. Further passes on final-4 and final-5 left the count of violations elsewhere unchanged.
export ECO_HOLD_ROUTE_PASSES = 1
# a violation left on a net that the round routed sends the wires of every signal net that it names, and the
# route runs again, up to this many times, before the round fails. The round of run final-8 stopped with a short
# between a new buffer's net and an SRAM write-data net, and a cut spacing violation on a port net.
export ECO_HOLD_ROUTE_REPAIRS = 2
# the specification's clock-pin slew at TT, which the round holds with this margin on its own extraction
export ECO_CLOCK_PIN_SLEW = 60
export ECO_CLOCK_PIN_SLEW_MARGIN = 1
# a clock pin still over it after its driver's swap gets a clock buffer of this cell, midway from that driver
export ECO_CLOCK_PIN_BUFFER = BUFx4f_ASAP7_75t_L
