# gives the placed compact layout the die of the 484-row outline (199.422 x 135.000 um, aspect
# 1.4772), the nearest outline under the die-area goal with 8n + 4 rows
s/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$/DIEAREA ( 0 0 ) ( 199422 135000 ) ;/
