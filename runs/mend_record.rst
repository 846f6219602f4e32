Record run of the mended base and ECO revision (rec-m1)
=======================================================

``make signoff`` (``--record``, the default) in a clean clone at commit
d065927, with an empty HOME and build folder, ended with status 0 after
21,832 s (6 hours 4 minutes) on 15 cores. It built the base from the mended
RTL to GDS and views, the ECO revision as the scripted stage on the routed
base, proved both routed netlists, ran both sign-off runs side by side (7 and
8 jobs), then the own checks of both layouts with their bad cases and the ECO
proofs with theirs. Both final DEFs equal those of mend-1 byte for byte
(base a87377d6..., ECO 41fd0881...), so ``doc/layout_mend.png`` is this
run's base picture too.

The tails of the two sign-off runs::

   PASS  drc          3 of 3 items passed, 14386 s      PASS  drc          3 of 3 items passed, 16228 s
   PASS  gatesim     18 of 18 items passed, 19947 s     PASS  gatesim     24 of 24 items passed, 19157 s
   PASS  mutants      2 of 2 items passed, 20991 s      PASS  mutants      2 of 2 items passed, 20442 s
   PASS  faults       1 of 1 items passed, 187 s        PASS  faults       1 of 1 items passed, 154 s
   SIGNOFF PASS quire_irc-base: 29 passed;              SIGNOFF PASS quire_irc-eco: 30 passed;
     not applicable: frozen, antenna, rebuilt,            not applicable: antenna, rebuilt,
     levels, record                                       levels, record

Every other check of both runs passed (lock 3 of 3 and 2 of 2, bench 13 of
13 and 16 of 16, coverage, rtl, power, ir, slack 42 of 42, frozen 5 of 5 on
the ECO revision). The run wrote the base's and the ECO revision's rows of
``runs/signoff.csv``:

======================== ============ ============
figure                   base         ECO
======================== ============ ============
setup slack at SS (ps)   +37.6        +37.6
hold slack, worst (ps)   +8.9         +8.9
synthesized cells        39,408       39,657
cell area (um2)          7,424.03     7,438.42
wire length (um)         335,197      337,570
power, TT, workload (mW) 35.57        35.61
ECO cells added or moved n/a          130
======================== ============ ============

The own clock check of the base gave pix_clk insertion 290.1 ps at SS and
skew 23.0 / 19.0 / 17.4 ps at SS / TT / FF, in both modes; the reset X check
passed on the RTL and both netlists.

The run took longer than release 1.0's (14,819 s), because the registers and
reset_pixel runs are longer and the gate-level runs of the base's routed
netlist ended last (history runs of about 2.6 hours each on 7 jobs). The
1.2 GHz grade's and the compact derivative's whole runs of the mended RTL
came later: rec-f1 (``fast_mend_record.rst``) and rec-c1
(``compact_mend_record.rst``).
