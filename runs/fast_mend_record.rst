Record run of the mended 1.2 GHz grade (rec-f1)
===============================================

``make fast-signoff`` (``--record``, the default) ran in a clean clone at
commit 8483d70, with an empty HOME and build folder, on this machine's 15
cores, with nothing else running. It built the base layout from the mended
RTL in release 1.0's outline and pins, then the grade: synthesis of the ECO
revision's sources at 833 ps, layout to GDS and views, and the grade's
testbench copy. It proved the grade's routed netlist equal to the ECO
revision's RTL, ran the sign-off command on the grade on 15 jobs, and then
the own checks on the grade's layout with their bad cases and the bad case of
the proof. The clone stood beside the locked files, so the lock check
compared them: 3 of 3.

The command ended with status 0 after 11,936 s (3 hours 19 minutes). By file
times the builds and the proof took the first 4 minutes 12 seconds, the
sign-off run 11,566 s, and the own checks with their bad cases the last 2
minutes. The base's final DEF is rec-m1's (a87377d6...), and the grade's
final DEF is mend-1's (6ce37723...), byte for byte.

The tail of the sign-off run::

   PASS  rtl          7 of 7 items passed, 4648 s
   PASS  power        4 of 4 items passed, 5209 s
   PASS  ir           2 of 2 items passed, 7294 s
   PASS  drc          3 of 3 items passed, 7712 s
   PASS  mutants      2 of 2 items passed, 10830 s
   PASS  gatesim      24 of 24 items passed, 11380 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 177 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quire_irc-fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed: lock 3 of 3, bench 16 of 16 (12 runs at 0.833 ns,
which the simulator applied as 0.834 ns), coverage 3 of 3, frozen 3 of 3
(pins, pin order and outline against the base layout), slack 42 of 42,
crossings 12 of 12, equiv 6 of 6, lvs 7 of 7. The run wrote the grade's 16
rows of ``runs/signoff.csv``.

Figures
-------

================================ =============================== ==================
Figure                           rec-f1 (mended RTL)             release 1.1
================================ =============================== ==================
setup slack, func SS / TT / FF   +30.2 / +171.7 / +212.9 ps      +29.0 / +159.4 /
                                                                 +206.6 ps
hold slack, func FF / TT / SS    +7.1 / +15.4 / +24.1 ps         +7.9 / +15.5 /
                                                                 +26.4 ps
setup slack, shift SS            +565.0 ps                       +519.8 ps
throughput, frame rate, latency  2.401, 2.3644 Gpixel/s, 6       the same
power, workload at TT            42.35 mW                        42.31 mW
static IR drop, VDD / VSS        1.66% / 1.05%                   1.66% / 1.05%
cells                            40,211 synthesized, 47,559      40,205, 47,195
                                 placed
starting utilization             53.13%                          53.04%
wire length                      338,887 um                      338,727 um
global route overflow            3 tracks on 3 gcell edges after not in its record
                                 the last repair, as mend-1; 0
                                 router violations
DRC, LVS                         0 violations, 41,682 stock      0 violations,
                                 markers; LVS clean              41,153 markers
coverage, lines / branches       99.68% / 99.20%                 99.68% / 99.20%
mutants, all / control           29 of 30 / 19 of 20             the same
================================ =============================== ==================

The worst setup path at SS runs from ``u_map_seq.u_diffuse.centre_weight[1]``
to ``centre_product[18]``, a product of the map diffusion; the next is its
corner product (+33.2 ps). The worst hold endpoint is a write data pin of
``u_shaped_heat_ram0`` at FF. The two surviving mutants are the ECO
revision's two, which the README argues (``irc_gain_interp.sv:146`` and
``irc_dither.sv:152``). The fault check caught both of the grade's faults:
shadow_gate_no_reset in test=black_frames and eco_black_from_value in
test=black_level, both at 0.833 ns.

Own checks and proofs
---------------------

In the same run, on the grade's layout: pix_clk insertion 289.0 ps at SS with
5% OCV (limit 350 ps) in both modes, SRAM clock pins 264.9 to 280.1 ps; skew
29.3 / 19.5 / 15.1 ps at SS / TT / FF (limit 80 ps); all 16 scan chains, of
664 to 720 flops, shift their patterns in exactly their lengths; no control
output unknown after reset on the RTL, the synthesized and the routed
netlist; SLVT on 6.02% of
47,559 standard cells (limit 28%). Each own check failed on its bad input as
it must, and the proof of the routed netlist against the ECO revision's RTL
proved, and found the difference in its bad copy (the port buffer of
``vout_de`` made an inverter).

``doc/layout_fast_mend.png`` is this run's routed layout of the grade, drawn
by ``scripts/layout_picture.tcl`` in the layout's finishing stage and scaled
to 800 pixels wide and 128 colors with ImageMagick like the other pictures.

Not run
-------

The compact derivative's whole run of the mended RTL (``make
compact-signoff``) came later, as rec-c1 (``compact_mend_record.rst``). This
run used ``--record``, not the release bars, so it is no release.
