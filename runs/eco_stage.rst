ECO stage on the routed base
============================

The first run of the ECO revision: the black-level change of the ECO plan
(ECO revision: black-level enable) applied by ``flow/eco.tcl`` to the routed
base database of commit fb77fc6, in the working tree at commit 6e8dc54
(``make eco eco-equiv``), followed by a partial sign-off run with the ECO
configuration. No bench, gate-level simulation, power, IR or DRC ran on the
ECO layout yet, so the ECO revision is not signed off.

What the stage does
-------------------

The stage reads the base database, adds 116 logic cells and 11 scan flops
named as the synthesis of the patched RTL names its registers, removes the 12
clear gates of ``loop_residue`` and one inverter that lost its loads, and
places the new cells at the east end of runs of fill near their pins, with
every base cell locked. Each new flop joins an existing clock leaf of its
clock gate and a link of a scan chain of its own clock, chosen for the least
added wire (0 to 12.5 um). Timing repair, held to the new and changed nets,
added 11 hold buffers and one slew buffer. Routing is incremental, and the
base's final stage writes the views.

From the stage's log::

   eco: 116 cells added by the change, 13 left without loads and removed
   eco: 12 cells added by repair
   eco: 0 routing violations left
   eco: cells added 145 (fill 17), removed 156 (fill 143), resized 26, moved 0

The sign-off command's frozen check counts cells, not fill: 128 added, 13
removed, 0 resized and 0 moved, with 331 nets rerouted. The goal of at most
400 added or moved cells holds with 128. The plan had estimated 165 logic
cells and at most 150 filler cells, 315 in all. Clock tree, pins, pin order
and outline are unchanged but for the 11 new sinks, which the configuration
lists as exceptions.

Proofs
------

============================================= ========== ========
proof                                         result     time
============================================= ========== ========
patched RTL, BLACK_EN clear, against 5334db3  proved     97 s
the same with the enable out of both tests    difference 91 s
ECO netlist against the patched RTL           proved     29 s
the same with one carry select changed        difference 115 s
============================================= ========== ========

The proof with BLACK_EN clear was first run while the revision was planned.
A single job with the pass flags left free ended without an answer after 7
minutes, and after 17 minutes with the pixel reset named as well, so the
proof was split into the jobs bit_clear and pass_flag. Split, it proved in
53 s on 4 threads (three syntheses of 6 to 7 s, jobs of 16 s each), and its
bad case found a difference in both jobs at the residue buffer's write data
(jobs of 31 s and 35 s), with the edit changing 2 lines. The patched RTL then
synthesized to 39,826 cells and 10,738 registers, against 39,341 and 10,727
for the frozen RTL, with the names of all 11 new registers kept.

Partial sign-off
----------------

``signoff run signoff/quire_irc_eco.toml --only lock,design,size,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals``: every check
passed but frozen, whose exceptions were added after this run (a run of
frozen and goals alone then passed them), and goals, whose bench figures a
partial run does not measure.

======= ======== ========== ======== ============= =============
mode    corner   setup      hold     base setup    base hold
======= ======== ========== ======== ============= =============
func    SS       +39.2 ps   +21.5    +45.2         +23.3
func    TT       +292.5     +13.1    +292.5        +14.6
func    FF       +351.2     +8.3     +347.3        +7.8
shift   SS       +722.3     +21.5    +723.8        +23.3
======= ======== ========== ======== ============= =============

The base columns are the second full pass's, on the earlier grid. The flow's
own report after the stage puts the worst path through the loop at +40.1 ps
at SS (``loop_pass[1]`` through the mask, both additions and the carry
select to ``carry1_stage5[1]``), against +95.9 ps in the base and about
+52 ps in the plan's estimate, and the block's worst at +35.2 ps in the luma
products, which the new black tests load. The own clock check gave 304.2 ps of insertion and 30.9 ps of skew,
and the scan shift passed all 16 chains (10,732 flops), both run by hand on
the stage's layout before its new nets were renamed (same cells and wires).

Bench on the patched RTL
------------------------

The sign-off command's design, bench, coverage and mutant checks ran on the
patched sources with a scratch design description that lists the same twelve
runs as ``designs/eco.json`` (the patches of commit 5d69d91): design 14 of
14, bench 16 of 16 (245 s of runs in all), coverage 99.68% of lines and
99.20% of branches, and mutants 29 of 30 and 19 of 20, with the base's two
survivors (``irc_gain_interp.sv:146`` and ``irc_dither.sv:152``, line 149
before the patch). Scratch mutations of the enable's resets (shadow not
reset, reset to 1, reset by presetn or by either reset, CTRL bit 3 not reset)
each fail the reset cases of ``black_frames``, and the real patched RTL
passes them.

Own checks
----------

``make own-checks`` on the ECO layout, with the ECO's sources and netlist:
insertion 304.2 ps and skew 30.9 ps at SS in both modes, all 16 chains
shifted with 0 wrong bits (chains of 663 to 701 flops), no unknown control
output after reset on the patched RTL, the ECO synthesis and the ECO layout,
and 3.02% SLVT.

Layout checks
-------------

``signoff run signoff/quire_irc_eco.toml --only drc,lvs,power,ir``, beside the
base's record run: all four passed. DRC ran on 74 of 368 windows with 40,971
markers in the 14 rules that stock blocks also break (40,950 in the base).
Power is 35.53 mW at TT on the workload, which ran on the ECO's routed
netlist, and the drop is 1.43% on VDD and 1.01% on VSS, as in the base.

Not run on the ECO revision: gate-level simulation of the bench on its
netlists and the whole sign-off run, which together decide its sign-off.
