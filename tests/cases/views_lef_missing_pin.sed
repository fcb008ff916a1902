# an abstract that lost the pin op_valid. The views check must fail lef_ports on it.
/^  PIN op_valid$/,/^  END op_valid$/d
