Third full pass, the run on record
==================================

``make signoff`` in a clean clone at commit fb77fc6, started at 07:48 with an
empty HOME and build folder: synthesis at 65 points, floorplan to GDS and
views, the whole sign-off run with ``--record`` (12 jobs), then the own
checks and their bad cases. The pending list was empty. Compared with the
second full pass (commit 9ee6e21), the layout has the power grid of
``grid_ir.rst``, the testbench has the geometry run's legal long-line frame
and the configuration a fault in the residue recursion, the bench runs are
listed longest first, and every time-out is ten times the default.

Verdict: **SIGNOFF PASS quire_irc-base**, 29 checks passed
with frozen, antenna, rebuilt, levels and record not applicable, and the own
checks and all seven of their bad cases passed. ``make signoff`` ended with
exit 0 after 3 hours 5 minutes (11,089 s).

Sign-off summary
----------------

From the sign-off command's summary (seconds from the run's start until each
check reported)::

   PASS  lock, placement, size, design, structure, grid, crossings, equiv (159 s)
   PASS  electrical, parasitics, slack (42 of 42), corners, lvs, routing (385 s)
   PASS  bench        13 of 13 items passed, 440 s   (the runs took 203 s in all)
   PASS  coverage, macros, exceptions, constrained, clocks, sdc (710 s)
   PASS  rtl          7 of 7 items passed, 1099 s
   PASS  power        4 of 4 items passed, 4040 s    (35.49 mW at TT on the workload)
   PASS  ir           2 of 2 items passed, 6715 s
   PASS  drc          3 of 3 items passed, 6852 s    (74 of 368 windows; 40,950 markers in 14 stock rules)
   PASS  mutants      2 of 2 items passed, 9087 s    (survivors irc_gain_interp.sv:146, irc_dither.sv:149)
   PASS  gatesim      18 of 18 items passed, 10594 s
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed            (caught by bench:run/test=registers)
   SIGNOFF PASS quire_irc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst slack per mode and corner, from the sign-off timing reports:

======= ======== ========== ========
mode    corner   setup      hold
======= ======== ========== ========
func    SS       +43.5 ps   +21.6 ps
func    TT       +290.3     +12.7
func    FF       +352.4     +8.0
shift   SS       +722.8     +21.6
shift   TT       +811.1     +12.7
shift   FF       +861.1     +8.0
======= ======== ========== ========

The worst setup path at SS is again the diffusion filter's centre weight to
its product register (``u_map_seq.u_diffuse.centre_weight[1]`` to
``centre_product[16]``, +43.5 ps), and the worst hold path at FF ends in the
dither's stage 5 (``u_dither.whole0_stage5[1][6]``, +8.0 ps).

IR drop, from the pads::

   pass drop/VDD: 1.43 % (at most 3), 10 mV at u_window_ram0.u_macro (67.741, 5.28)
   pass drop/VSS: 1.01 % (at most 3), 7.07 mV at clkbuf_leaf_0__11715_ (108.54, 3.78)

Gate-level simulation
---------------------

Every run passed on the synthesized and the routed netlist from three random
starts and from all ones. Wall time of each start on the routed netlist (the
synthesized netlist took about a seventh of these):

================ ============== ===================
run              pixel cycles   wall time a start
================ ============== ===================
history          17,509,611     6,589 to 7,115 s
extremes         11,658,161     4,404 to 4,863 s
geometry         11,358,501     4,612 to 4,795 s
workload         5,765,511      2,062 to 2,119 s
reset_handshake  1,557,533      526 to 604 s
the other four   57,000 to      19 to 40 s
                 103,000
================ ============== ===================

The routed netlist ran at 2.5 to 2.8 us/s with 12 jobs on 15 cores, beside
a CI run for the first 35 minutes and other work, so the ten-fold time-out
(200 minutes for a start) left at least 80 minutes of margin on history. The
history start from all ones ran from 09:02 to about 11:00.

Where the time goes
-------------------

=================================================== ========== ==========
step                                                from       to
=================================================== ========== ==========
synthesis, floorplan to GDS, views                  07:48      07:53
sign-off checks other than gatesim, mutants, power  07:53      08:12
gatesim: build of both netlists' simulators         07:53      08:04
gatesim: synthesized netlist, 36 starts             08:00      09:35
gatesim: routed netlist, 36 starts                  08:04      11:00
power (workload on the routed netlist), then IR    07:53      09:45
DRC (74 windows)                                    07:53      09:47
mutants (once the pool had free jobs)               10:05      10:24
own checks and their bad cases                      11:00      11:05
=================================================== ========== ==========

Almost all of the run is gate-level simulation of the routed netlist. Its
36 starts need about 76,000 s of simulation in all, history alone 27,000 s,
and they shared the 12 jobs of the pool with the synthesized netlist's 36
starts, the mutants and the power workload. The pool takes the starts in the
order of the bench's run list, and the synthesized netlist's simulator was
built five minutes earlier, so its long runs took jobs first, and the last
start of history on the routed netlist began only at 09:02, an hour after
its simulator was built. That
start set the end of the run. Listing the runs longest first did put all
history and extremes starts ahead of the short runs.

The two revisions' sign-off runs side by side, as ``make signoff`` now runs
them, need about twice this simulation on the same 15 cores, so about 3.5
to 4.5 hours.

Own checks
----------

===================================== ==========================================
check                                 result
===================================== ==========================================
pix_clk insertion, SS with derates    304.2 ps, limit 350 ps, in both modes
pix_clk skew, SS / TT / FF            30.9 / 22.0 / 17.7 ps, limit 80 ps
SRAM clock pins, SS                   arrival 273.2 to 299.2 ps, slew 22.7 to 24.6 ps
scan shift                            16 chains, 0 wrong bits
reset X (RTL, synthesis, layout)      no unknown control output after reset
SLVT share                            3.02% of standard cells, limit 28%
bad cases                             all seven fail as they must
===================================== ==========================================
