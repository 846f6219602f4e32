Runs
====

One row for each run that reached a stage worth keeping. Slack is setup on
pix_clk at SS in ps (ideal clocks before the tree, propagated and extracted
after it), hold is the worst hold slack at any corner, overflow is global
placement's final overflow or global route's, and DRC counts the router's
violations. The records beside this file give the diagnosis of each run that
decided something.

======== ============ ========== ================ ========= ========= ========= ========== ===== ============= ==========================
run      source       points     stage            WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   cell area um2 record
======== ============ ========== ================ ========= ========= ========= ========== ===== ============= ==========================
synth-1  working tree 17, 33, 65 synthesis        -88.6     n/a       n/a       n/a        n/a   4,823 (33)    first_synthesis.rst
place-1  working tree 33         placement        -39.6     -87.5     n/a       0.099 (GP) n/a   5,527         first_synthesis.rst
route-1  working tree 33         GDS, sign-off    +39.7     0         +2.2      0 (GR)     0     5,995         first_full_pass.rst
route-2  working tree 65 (trial) routing          +23.1     0         +9.1      0 (GR)     0     n/a           first_full_pass.rst
synth-2  a8a219a      65         synthesis        -74.3     -2,838    n/a       n/a        n/a   6,044         first_synthesis.rst
place-2  a8a219a      65         placement        -11.2     -32.5     n/a       0.099 (GP) n/a   6,826         (CI run)
release  5334db3      65         GDS, sign-off    +37.0     0         +9.3      4 tr. (GR) 0     7,561         release_5334db3.rst
record-1 e3689fc      65         sign-off stopped +31.3     0         +9.0      n/a        0     n/a           (below)
second   9ee6e21      65         GDS, sign-off    +45.2     0         +7.8      6 tr. (GR) 0     7,393         second_full_pass.rst
ir-2     9ee6e21      65         power and IR     n/a       n/a       n/a       n/a        n/a   n/a           second_full_pass.rst
grid     c17222e+grid 65         power, IR, DRC   +37.6     0         +6.0      n/a        0     n/a           grid_ir.rst
third    fb77fc6      65         GDS, sign-off    +43.5     0         +8.0      n/a        0     7,392         third_full_pass.rst
eco-1    6e8dc54      65         ECO, partial     +39.2     0         +8.3      n/a        0     7,407         eco_stage.rst
eco-2    30c03f0      65         ECO, sign-off    +39.2     0         +8.3      n/a        0     7,407         eco_full_pass.rst
rel-1.0  4861065      65         release, both    +43.5     0         +8.0      n/a        0     7,392         release_1_0.rst
fast-m1  working tree 65, 833 ps routing          +19.2     0         +8.9      n/a        0     n/a           fast_grade.rst
fast-m2  working tree 65, 833 ps partial sign-off +32.9     0         +8.3      n/a        0     n/a           fast_grade.rst
fast-m3  working tree 65, 833 ps partial sign-off +23.4     0         +8.6      n/a        0     n/a           fast_grade.rst
fast-1   3e86f0c      65, 833 ps partial sign-off +29.0     0         +7.9      n/a        0     7,460         fast_grade.rst
fastrec  3700cea      65, 833 ps sign-off stopped n/a       n/a       n/a       n/a        n/a   n/a           fast_grade.rst
fastrec2 d1d1a67      65, 833 ps GDS, sign-off    +29.0     0         +7.9      n/a        0     7,460         fast_grade.rst
rebuild  9b99925      65         1.0 layouts      n/a       n/a       n/a       n/a        n/a   n/a           fast_grade.rst
ci-11    437de07      65, 833 ps CI, beside       n/a       n/a       n/a       n/a        n/a   n/a           fast_grade.rst
ci-12    7c504c4      65, 833 ps CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
try-1.1  working tree 65, 833 ps bench and faults n/a       n/a       n/a       n/a        n/a   n/a           (below)
rec-1.1  a6a89eb      65, 833 ps record, stopped  n/a       n/a       n/a       n/a        n/a   n/a           release_1_1.rst
rel-1.1  a6a89eb      65, 833 ps release, grade   +29.0     0         +7.9      n/a        0     7,460         release_1_1.rst
ci-13    1ed8f16      65, 833 ps CI, beside       n/a       n/a       n/a       n/a        n/a   n/a           (below)
comp-1   working tree 65         routing          +20.2     0         +10.0     0 (GR)     0     n/a           compact.rst
comp-2   working tree 65         GDS              +31.6     0         +9.1      0 (GR)     0     n/a           compact.rst
comp-3   bca11e0      65         partial sign-off +47.1     0         +9.3      1 tr. (GR) 0     7,486         compact.rst
rebuild2 bca11e0      65, 833 ps 1.0, 1.1 layouts n/a       n/a       n/a       n/a        n/a   n/a           compact.rst
rec-1.2  fa43aab      65         GDS, sign-off    +47.1     0         +9.3      1 tr. (GR) 0     7,486         compact.rst
ci-14    6cda2d8      65         CI, stopped      n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-15    291146a      65         CI, beside       n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-16    6953a4f      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-17    db37b74      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
rel-1.2  0cfc3f4      65         release, compact +47.1     0         +9.3      1 tr. (GR) 0     7,486         release_1_2.rst
mend-1   77d2e98      65         partial sign-off +37.6     0         +8.9      1 tr. (GR) 0     7,424         xfer_mend.rst
ci-18    77d2e98      65         CI, beside       n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-19    ebe484e      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-20    f0dfcd6      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
rec-m1   d065927      65         GDS, sign-off    +37.6     0         +8.9      1 tr. (GR) 0     7,424         mend_record.rst
rec-f1   8483d70      65, 833 ps GDS, sign-off    +30.2     0         +7.1      3 tr. (GR) 0     7,507         fast_mend_record.rst
ci-21    733162c      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
rec-c1   53b5517      65         GDS, sign-off    +32.5     0         +6.3      1 tr. (GR) 0     7,477         compact_mend_record.rst
ci-22    8d6d725      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
ci-23    2920a12      65         CI               n/a       n/a       n/a       n/a        n/a   n/a           (below)
======== ============ ========== ================ ========= ========= ========= ========== ===== ============= ==========================

Synthesis slack is the synthesis tool's own report with wire loads by
fan-out; its layout-aware estimate called every run met. The working-tree
runs came before the first commits of the files they used, so they name no
commit. place-2 is the CI flow in a clean clone (``bash .ci/run``), which
passed in 5 minutes 36 seconds: bench 14 of 14 items, the floorplan check and
its bad case, the equivalence proof of the placed scan netlist, and the early
sign-off check on the placed DEF. The release row's cell area counts taps
and hold buffers, and its overflow is the 4 tracks that global routing left
on 4 gcell edges, which detailed routing resolved.

rel-1.0 is release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone, both revisions signed off side by side with the release bars and
compared with ``signoff.csv``. Its row gives the base revision's figures; the
ECO revision's are +39.2 ps, +8.3 ps and 7,407 um2, as in eco-2.

The rows from fast-m1 on are the 1.2 GHz grade at 833 ps. The slack of
fast-m1 is the layout tool's after extraction, and that of the partial
sign-off rows and of fastrec2 is the sign-off command's. fastrec2 is ``make
fast-signoff`` in a clean clone, SIGNOFF OPEN with the testbench's two runs at
0.833 ns and the checks that need them on the pending list, and it wrote the
grade's rows of ``signoff.csv``.

rebuild is ``make synth finish eco`` in a clean clone after the grade's flow
changes, whose final DEFs and netlists equal release 1.0's byte for byte.
ci-11 and ci-12 are ``bash .ci/run`` in clean clones with the grade's lane,
both passing: ci-11 at the lowest priority beside fastrec2 in 3,057 s, and
ci-12 alone in 1,483 s, of which the mutant check took 1,479 s.

try-1.1 was ``signoff run`` on the grade with ``--only
lock,design,bench,faults,goals`` in the working tree, with the files that
a6a89eb then committed, before the release was started: lock 3 of 3, design
14 of 14, bench 16 of 16 (both runs that had stopped at 0.833 ns passed, with
2.401 and 2.3644 Gpixel/s and 6 cycles, the recorded figures), faults 2 of 2
with the new reset fault caught by test=black_frames, and goals 3 of 4, the
fourth an error because a partial run measures no die area. It decided that
the release could start without a new record. rec-1.1 was a partial run with
``--record`` of lock, design, bench, coverage and mutants beside rel-1.1 at
lower priority; it passed lock, design, bench and coverage (3 of 3) and was
stopped in its mutant check after 2 hours 46 minutes, writing nothing.

rel-1.1 is release 1.1: ``make fast-signoff SIGNOFF_FLAGS=--release`` in a
clean clone, the 1.2 GHz grade with its testbench copy signed off with the
release bars (SIGNOFF PASS quire_irc-fast) and compared with ``signoff.csv``,
whose grade rows fastrec2 wrote; its final DEF is fastrec2's. ci-13 is ``bash
.ci/run`` in a clean clone with the grade's lane running the sign-off
command's lock, design and bench checks on the grade; it passed in 1,083 s
beside the last four to five gate-level runs of rel-1.1, the base's mutant
check taking 1,080 s.

``gatesim_speed.rst`` records why the routed netlist simulates about ten
times slower than the synthesized one in the sign-off command's gate-level
checks, from netlists of every layout stage.

``signoff.csv`` holds the figures of the runs on record: the third full pass
for the base revision and eco-2 for the ECO revision, each SIGNOFF PASS,
fastrec2 for the 1.2 GHz grade, whose figures release 1.1 matched, and
rec-1.2 for the compact derivative, SIGNOFF PASS. The
sign-off command writes a configuration's rows with ``--record``, as ``make
signoff`` runs it, and the file is committed as written. A release compares
its figures with these rows and cannot write them.

record-1 was ``make signoff`` at e3689fc, the release layout without the
dither padding. Its workload passed on the routed netlist with the tripled
time-outs and its power check passed, and it was stopped after two hours,
once the second full pass had started, so it has no verdict and no record of
its own. Its slack is the layout flow's own report after fill. ir-2 repeated
the power and IR checks of the second pass's layout with each bump fed at
five points over its pad; its figures are in the second pass's record.

The comp rows and rec-1.2 are the compact derivative at 1.0 GHz in its
smaller outline; rec-1.2 is ``make compact-signoff`` in a clean clone, which
wrote the derivative's rows of ``signoff.csv``. The comp rows are its trial
layouts, and rebuild2 is ``make synth finish eco fast`` in a clean clone after the
derivative's flow changes, whose three final DEFs equal releases 1.0's and
1.1's byte for byte (``compact.rst``). The slack of comp-1 and comp-2 is the
layout tool's after extraction, and that of comp-3 the sign-off command's
from a partial run.

ci-14 and ci-15 are ``bash .ci/run`` in clean clones with the compact
derivative's lane. ci-14 ran at the lowest priority beside the derivative's
record run, which took every core, and was stopped after an hour without a
verdict. ci-15 passed in 1,019 s beside the record run's last single-threaded
gate-level runs, the base's mutant check taking 1,017 s of it, and ci-16, after
the layout scripts' shared parts were moved into files of their own, passed
in 1,241 s with the machine to itself, the mutant check taking 1,238 s;
ci-17, after the macro scripts' last shared checks moved, passed in 1,233 s,
the mutant check taking 1,230 s.

rel-1.2 is release 1.2: ``make compact-signoff SIGNOFF_FLAGS=--release`` in a
clean clone, the compact derivative signed off with the release bars
(SIGNOFF PASS quire_irc-compact) and compared with the rows that rec-1.2
wrote; its final DEF is rec-1.2's.

mend-1 is the four revisions laid out again from the mended configuration
transfer in the working tree, with the files of commit 77d2e98, and judged by
partial sign-off runs that leave out gate-level simulation, power, IR drop,
DRC and the faults. Its row gives the base's figures; the ECO revision's,
the 1.2 GHz grade's and the derivative's are in ``xfer_mend.rst``. ci-18 is
``bash .ci/run`` in a clean clone at 77d2e98, with the two new bench
sequences; it passed in 2,031 s beside the last gate-level run of rel-1.2
and the partial runs of mend-1, the base's mutant check taking 2,027 s of it,
so CI did not meet its aim of 20 minutes there. ci-19, after the two status
pair loops became one, passed in 1,576 s with the machine to itself, the
mutant check taking 1,571 s against 1,230 s in ci-17, since the registers and
reset_pixel runs that it repeats are longer now. ci-20, after the grade's settings
stopped restating the outline and pins, passed in 1,706 s alone, the mutant
check taking 1,702 s.

rec-f1 is ``make fast-signoff`` (``--record``) in a clean clone at 8483d70,
beside the locked files, with an empty HOME and build folder: the mended 1.2
GHz grade signed off (SIGNOFF PASS quire_irc-fast) with status 0 after 11,936
s, and the grade's rows of ``signoff.csv`` written. Its grade's final DEF is
mend-1's; its row gives the grade's figures at 833 ps. ci-21 is ``bash
.ci/run`` in a clean clone at 733162c, with an empty HOME and the machine to
itself; it passed in 1,338 s, the base's mutant check taking 1,334 s of it.

rec-c1 is ``make compact-signoff`` (``--record``) in a clean clone at
53b5517, beside the locked files, with an empty HOME and build folder: the
mended compact derivative signed off (SIGNOFF PASS quire_irc-compact) with
status 0 after 9,309 s, and the derivative's rows of ``signoff.csv``
written. Its derivative's final DEF is mend-1's. An earlier start at 72d3855
was cut off with its machine and gave no verdict. ci-22 is ``bash .ci/run``
in a clean clone at 8d6d725, with an empty HOME and the machine to itself; it
passed in 1,375 s, the base's mutant check taking 1,371 s of it. ci-23, at
2920a12 after the documents' changes, passed alone in 1,477 s, the mutant
check taking 1,473 s.
