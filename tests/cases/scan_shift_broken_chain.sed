s/\.SI(scan_in_3)/.SI(1'b0)/
