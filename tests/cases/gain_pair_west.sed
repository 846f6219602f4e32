# moves the gain pair of the compact layout 3 um west, so that its halos meet the history pair's
# across the 6.088 um gap between the columns
s/^( *- ([^ ]+[.\/])?u_gain_ram0[.\/]u_macro fakeram_256x64 \+ FIXED \( )109404 89736 \)/\1106404 89736 )/
s/^( *- ([^ ]+[.\/])?u_gain_ram1[.\/]u_macro fakeram_256x64 \+ FIXED \( )126124 89736 \)/\1123124 89736 )/
