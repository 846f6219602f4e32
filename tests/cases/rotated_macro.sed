# turns the gain map's west macro from MX to R0, so its control pins face the north edge
/^ *- ([^ ]+[.\/])?u_gain_ram0[.\/]u_macro fakeram_256x64 /s/\) FS \+/) N +/
