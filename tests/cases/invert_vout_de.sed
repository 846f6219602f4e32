# the port buffer of vout_de becomes an inverter of the same drive family
s/ BUFx[0-9a-z]+_ASAP7_75t_([A-Z]+)( [a-z0-9_]+ \(\.A\([a-z0-9_]+\),\n +\.Y\(vout_de\)\);)/ INVx2_ASAP7_75t_\1\2/
