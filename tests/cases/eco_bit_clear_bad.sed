# the enable left out of both pixels' tests, so that black and saturated pixels clear their
# residues with BLACK_EN clear
s/= cfg_black_en & (black/= (black/
