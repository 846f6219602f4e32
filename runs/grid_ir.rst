Power grid for IR drop
======================

The second full pass (commit 9ee6e21) missed the static IR limit on VDD, with
3.44% (24.1 mV) at the window SRAM ``u_window_ram1`` in the south row. M8 and
M9 then had 1.6 um straps at a 25 um pitch per rail, so each rail used a
sixth of both layers, and each assumed bump entered its strap at one point.

Cause
-----

M8 and M9 are no thicker than the layers below them in this kit (about
0.4 ohm per square), so a 1.6 um strap at 25 um acts as a sheet of about
6.3 ohm per square. Most of the drop was the spreading of each bump's current
from one point of that thin mesh. Feeding the same mesh over the 16 um of
each pad gave 2.51%, which showed the feed model's share, but the mesh itself
was the weak layer.

Fix
---

The grid was derived from the block's current (the specification, section
Power grid). M8 and M9 now carry 1.8 um straps at a 10 um pitch per rail, the
widest that the design rules allow with margin, which cuts the mesh's sheet
resistance to 2.2 ohm per square. V8 arrays use a 0.3 um cut pitch. The feed
model is stated once from the package assumption: 16 um pads on a 50 um
pitch per rail, each centred on a strap of the other rail so that two straps
of its own rail lie under it, modelled by five points 4 um apart on each of
them (``scripts/bump_sources.py`` prints the list for the configuration).
The layout below the grid is unchanged, but the flow's final slack moved by
a few picoseconds with the new vias (setup +37.6 ps at SS and hold +6.0 ps
at FF, against +40.3 and +7.8 ps).

Runs
----

The layout of the working tree at commit c17222e with the new grid
(``make finish gds`` into a build of its own), checked with scratch copies of
the sign-off configuration that differ only in the layout's path and the
feed points:

* ``signoff run ... --only power,ir`` with the pad model and with one point
  a bump, side by side (58 minutes each, most of it the workload on the
  routed netlist).
* ``signoff run ... --only routing,grid,drc,lvs``: all four pass; DRC on 74
  of 368 windows with 40,950 markers in the 14 rules that stock blocks also
  break (35,076 with the earlier mesh). The growth is in V7.M8.AUX.2, one of
  those 14 rules, at the new M7 and M8 crossings.

From the sign-off reports::

   pass drop/VDD: 1.431 % (at most 3), 10 mV at u_window_ram0.u_macro (67.741, 5.28)
   pass drop/VSS: 1.0094 % (at most 3), 7.07 mV at clkbuf_leaf_0__11715_ (108.54, 3.78)
   power_mw=35.49

================================ ========== ========== ========== ==========
feed model                       old VDD    old VSS    new VDD    new VSS
================================ ========== ========== ========== ==========
one point a bump                 3.44%      2.57%      1.93%      1.14%
five points on each pad's straps 2.51%      1.50%      1.43%      1.01%
================================ ========== ========== ========== ==========

Both rails now stay under the 2.7% planned for the ECO revision with either
feed model. The pending row for IR is removed. The worst VDD point is still
the window SRAM of the south row, 20 um from the nearest bump row, where the
current of the 256 x 128 macros beside it gathers.
