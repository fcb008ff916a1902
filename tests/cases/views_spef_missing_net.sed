# a SPEF without the parasitics of the first net in its name map, a net of several pins. The views check must
# fail spef_annotation on it.
/^\*D_NET \*1 /,/^\*END$/d
