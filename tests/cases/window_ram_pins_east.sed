# turns the upper window memory between the heat pairs from N to FN, so its pins face east, away
# from the zone statistics
/^ *- ([^ ]+[.\/])?u_window_ram1[.\/]u_macro fakeram7_64x28 /s/\) N \+/) FN +/
