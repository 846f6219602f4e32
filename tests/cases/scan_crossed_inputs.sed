# feeds chain 3 from scan_in[4], at the scan input or at the port buffer in front of it
s/\.(SI|A)\(scan_in\[3\]\)/.\1(scan_in[4])/
