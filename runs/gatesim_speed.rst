Gate-level simulation speed of the routed netlist
=================================================

The sign-off command's gatesim and power checks run the testbench in
Verilator on the synthesized and on the routed netlist, with cells mapped
from Liberty. In the release run at commit 5334db3 the routed netlist gave no
verdict on the workload within the time-out. Run by hand from the release
run's build, the workload (5.77 million pixel cycles) took:

================ ============ ====================
netlist          wall time    simulated us per s
================ ============ ====================
RTL              43 s         134
synthesized      209 s        27.6
routed           2,291 s      2.5
================ ============ ====================

Cause
-----

The netlists of every layout stage were written and simulated the same way.
The slowdown appears at scan stitching and stays through the clock tree,
routing and fill. Before stitching the netlist runs at 18 us/s, after it at
2.4 us/s. Verilator places all flop logic of these netlists in its active
region. With the 16 stitched chains of about 670 flops, each scan input reads
the previous flop's state, and Verilator orders the flops along each chain
one after another. The active region then falls into about 12,500 small
blocks, each behind its own trigger test, against about 300 before
stitching. 83% of the routed run is spent in them.

Holding ``scan_en`` at 0 does not remove the dependence, because the scan
multiplexer that the sign-off command builds from the Liberty function of
the scan flop reduces only to ``~(~D | (~D & SI))`` and still reads SI.

================================================ =============== ==========
placed netlist, changed by hand for the diagnosis active blocks    us per s
================================================ =============== ==========
as stitched                                      12,497          2.36
every scan input removed                         318             22.3
scan links between clock nets removed            5,903           6.0
chains regrouped by clock net                    11,329          not run
323 lockup latches (DLLx1) inserted              6,901           1.71
================================================ =============== ==========

No change of the layout flow restores the speed. Ordering the chains by
clock net leaves the order along each chain, and real lockup latches are
modelled as clocked logic too. The chains stay as they are.

Consequence and choice
----------------------

Every run of the bench is about 50 times slower on the routed netlist than
on the RTL. No netlist form or simulation setting that the sign-off command
accepts removes the chains' effect, and no run may be shortened in what it
checks, so the configuration gives every tool ten times its default time-out
(``patience = 10``), and the bench lists its runs longest first, so that the
sign-off command's job pool starts history and extremes before the short
runs. The choice rests on the rate measured here and in the power check's
workload on the routed netlist of the new grid (5.77 million cycles in about
53 minutes beside other work, 1.8 us/s with toggle counting).

In the third full pass (``third_full_pass.rst``) the routed netlist then ran
at 2.5 to 2.8 us/s with 12 jobs on 15 cores: history took 6,589 to 7,115 s a
start, extremes 4,404 to 4,863 s, geometry 4,612 to 4,795 s and the workload
2,062 to 2,119 s, all within the 200-minute time-out, and gatesim passed 18
of 18 items.
