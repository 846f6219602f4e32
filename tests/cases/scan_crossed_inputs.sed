s/\.SI\(scan_in\[3\]\)/.SI(scan_in[4])/
