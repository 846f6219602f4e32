Release run at the RTL freeze
=============================

``make signoff`` in a clean clone at commit 5334db3 (the RTL freeze):
synthesis at 65 points, floorplan to GDS and views, the whole sign-off run,
then the own checks. It was the first run on the 65-point RTL with the
register file gated by bank, the crossing bounds starting at registers and
the map words written lane by lane. The run was stopped during its mutant
check, after every other check had reported, so its verdict was FAIL with
the mutant check in error, and the runs/signoff.csv that it wrote in its
clone was not committed. The mutant check passed on the same RTL and bench in
the CI flow (53 mutants, 3 survivors within the bars). Of the checks that
reported, only gatesim, power and ir failed, and they are now listed as
pending; goals and record had not run.

Passed, from the sign-off command's summary::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed

(lock, design, size, structure, placement, macros, grid, corners,
parasitics, sdc, constrained and exceptions passed too.)

Worst slack per mode and corner, from the sign-off timing reports:

======= ======== ======== ========
mode    corner   setup    hold
======= ======== ======== ========
func    SS       +37.0 ps +25.2 ps
func    TT       +287.2   +16.5
func    FF       +346.3   +9.3
shift   SS       +695.3   +25.2
shift   TT       +793.5   +16.5
shift   FF       +847.5   +9.3
======= ======== ======== ========

The worst setup path at SS runs from u_input.in_pix0 into the luma green
product (u_luma.green_term). The own checks passed: pix_clk insertion 283.4 ps
at SS with derates (limit 350 ps), skew 25.7, 17.5 and 16.1 ps at SS, TT and
FF (limit 80 ps), SRAM clock pins at 276 ps with 24 ps of slew, 16 chains of
663 to 700 flops shifted exactly their length, no unknown output after reset
on the RTL, the synthesized and the routed netlist, and 3.33% SLVT.

Global routing left 4 tracks of overflow on 4 gcell edges, which detailed
routing resolved with 0 violations. Hold repair inserted 1,228 buffers over
the clock tree and routing stages, 1,097 of them in the repair after the tree.

Failed:

* gatesim: all ten runs pass on the synthesized netlist from three random
  starts and from all ones. On the routed netlist the workload gave no
  verdict after 20 minutes, so the other runs were not started::

     fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

* power and ir: the power workload runs on the routed netlist and gave no
  verdict after 40 minutes, so neither figure was computed.

The routed netlist simulates about ten times slower than the synthesized
one. The likely cause is the buffered clock tree and its 36 clock gates,
which the simulator schedules as separate clock nets, but this was not
measured. The cure is either a bench whose runs need fewer legal frames or a
faster routed-netlist simulation; neither was tried in this run.
