Second full pass, the run on record
===================================

``make signoff`` in a clean clone at commit 9ee6e21: synthesis at 65 points,
floorplan to GDS and views, the whole sign-off run with ``--record``, then the
own checks and their bad cases. The sign-off command read the pending list of
that commit, which holds gatesim alone. A separate power and IR run on the same
layout showed the IR miss while this run was going, and its row was added to
the pending list afterwards (commit b717ad8), so this run reports IR as a
failure, not as an open item. The layout is the RTL-freeze netlist with
three changes since the release run at 5334db3: the dither unit is placed at
lower density for the ECO, the IR analysis is fed under an assumed bump
array, and the testbench has nine shorter runs. Verdict: SIGNOFF FAIL, from
the IR check alone, with gatesim open on the pending list. The run took 3 hours 50 minutes, most of it in gatesim on the
routed netlist (13,000 s) and the mutant check, which waited for it.

What changed and why
--------------------

* The release run gave no verdict for power and IR, because the workload on
  the routed netlist took longer than its time-out (``gatesim_speed.rst``).
  The configuration now triples every time-out, and the power check passes.
* The IR check had fed each rail over all of its M9 straps, which shows
  little. It is now fed at one point a bump under an assumed array of 50 um
  pitch per rail, the SRAM power of the specification is added to each
  macro, and VDD misses 3% (below).
* The testbench dropped one legal frame (the early first-DE cases now run on
  the extremes frames) and its per-cycle allocation, and catches the
  curve-point mutant that survived before.

Sign-off summary
----------------

From the sign-off command's summary (seconds are the time from the run's
start until each check reported)::

   PASS  bench        13 of 13 items passed     (the runs took 192 s in all)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed       (survivors irc_gain_interp.sv:146, irc_dither.sv:149)
   OPEN  gatesim      16 of 18 items passed, 12996 s
   PASS  equiv, rtl, structure, crossings, placement, macros, grid, routing
   PASS  power        35.5 mW at TT on the workload
   FAIL  ir           1 of 2 items passed       (VDD 3.44%, below)
   PASS  drc          3 of 3 items passed       (74 of 368 windows; 35,076 markers in 14 stock rules)
   PASS  lvs, corners, parasitics, slack (42 of 42), clocks, electrical, sdc, constrained, exceptions, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (16 figures written to runs/signoff.csv)

Worst slack per mode and corner, from the sign-off timing reports:

======= ======== ========== ========
mode    corner   setup      hold
======= ======== ========== ========
func    SS       +45.2 ps   +23.3 ps
func    TT       +292.5     +14.6
func    FF       +347.3     +7.8
shift   SS       +723.8     +23.3
shift   TT       +812.1     +14.6
shift   FF       +861.9     +7.8
======= ======== ========== ========

The worst setup path at SS runs from the diffusion filter's centre weight to
its product register (``u_map_seq.u_diffuse.centre_weight[1]`` to
``centre_product[16]``), and the worst hold path at FF ends in the history
pass's pipeline (``u_map_seq.u_history.stage[1][7]``).

IR drop
-------

::

   fail drop/VDD: 3.4403 % (at most 3), 24.1 mV at u_window_ram1.u_macro (82.371, 5.28)
   pass drop/VSS: 2.5697 % (at most 3), 18 mV at output3776 (221.751, 3.24)
   power_mw=35.495 (macros 28.7, of which 25.8 the specification's SRAM figures)

The worst VDD point is the window SRAM in the south row. The assumed bump
rows are at y = 25, 75 and 125 um, so the south row is fed from 20 um away
over the 1.6 um M9 straps, and every bump enters its strap at one point. With
the same grid fed over all of its M9 straps, the first full pass read 1.42%.
The miss stands in the pending list. A second power and IR run on the same
layout (``signoff run --only power,ir`` with a scratch copy of the
configuration) fed each bump at five points 4 um apart along its strap, the
16 um of a pad, instead of one::

   pass drop/VDD: 2.5087 % (at most 3), 17.6 mV at u_window_ram0.u_macro (67.741, 5.28)
   pass drop/VSS: 1.4993 % (at most 3), 10.5 mV at clkbuf_leaf_0__11715_ (108.54, 3.78)

So most of the miss is the current of a whole bump entering one point of a
1.6 um strap. Whether the bump is modelled by its pad, or the M9 straps are
widened, is still to be decided, and the configuration keeps the single
point until then.

Gate-level simulation
---------------------

The routed netlist passed seven of the nine runs from three random starts and
from all ones: workload, registers, the four reset runs and geometry (geometry
took 1,887 s a start). The extremes run, two legal frames and 11.7 million
cycles, gave no verdict within the 60-minute time-out from any start (the
command's message names the untripled 20 minutes, but the runs were stopped
after about 60), and the history run was not started after it. At the 3 us/s of the routed netlist the
two runs need about 65 and 95 minutes. The synthesized netlist passed every
run from every start. The pending row for gatesim stands with these figures.

Own checks
----------

The own checks passed in the run. Their bad cases then stopped at the scan
shift case: its edit crossed scan_in[3] only where it drives a scan input
directly, and in this layout scan_in[3] reaches its first flop through a
hold buffer, so the edit changed nothing and ``make signoff`` ended with
exit 2. The edit now also crosses the port buffer's input. On the same
layout all seven bad cases then failed as they must (``make
own-checks-bad``), the scan case with 780 of 1,600 bits wrong on chain 3.

===================================== ==========================================
check                                 result
===================================== ==========================================
pix_clk insertion, SS with derates    301.1 ps (280.1 ps without), limit 350 ps
pix_clk skew, SS / TT / FF            30.5 / 22.1 / 17.6 ps, limit 80 ps
SRAM clock pins, SS                   arrival 270.6 to 296.5 ps, slew 22.7 to 24.6 ps
scan shift                            16 chains of 663 to 700 flops, 1,600 bits each, 0 wrong
reset X, RTL, synthesis, layout       no unknown control output after reset
SLVT share                            3.03% (1,411 of 46,621 cells), limit 28%
===================================== ==========================================
