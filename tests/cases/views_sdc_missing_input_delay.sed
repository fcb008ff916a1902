# a func SDC that lost both input delays of op_valid. The views check must fail sdc_func_port_delays on it.
/^set_input_delay .*\[get_ports {op_valid}\]$/d
