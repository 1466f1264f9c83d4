===================================
aru_top slew guard and repair stage
===================================

1 Cause
=======

The top's sign-off of the layout of bc1564c failed ``electrical`` on two
slews at SS::

  rebuffer31371/A   336.5 ps against 320 ps
  rebuffer19503/A   325.2 ps against 320 ps

Both pins were read again on the routed database of bc1564c with the
leakage stage's own extraction and constraints, before the stage
(``5_route.odb``) and after it (``5_4_leakage.odb``):

==================  =========  ===========  ===========  ==========
Pin                 Driver     Before the   After the    Sign-off
                               stage (ps)   stage (ps)   (ps)
==================  =========  ===========  ===========  ==========
rebuffer31371/A     BUFx3      342.1 (SL)   356.6 (L)    336.5
rebuffer19503/A     BUFx4      343.2 (R)    343.2 (R)    325.2
==================  =========  ===========  ===========  ==========

Both pins were over the limit as they came out of detailed routing, and the
stage read them over it too. Its extraction reads these two nets 18 and 20
ps higher than sign-off's, so the guard did not fail for want of a margin.
It failed because it compared the number of pins over a limit before and
after the swaps. The count stayed at two while the swap of rebuffer17070
from SLVT to LVT made one of them 14.5 ps worse. The driver of the other
(load_slew37618) was RVT from the start and was never swapped.

The top's route stage repairs setup and hold only, since the flow's slew
repair on global routes buffered 58,000 nets against crosstalk. A trial of
``repair_design`` with a 10% margin on the global routes of bc1564c found
19 slew faults and still inserted 38,320 buffers, so it is not a way to
close these two nets. Their global-route estimates were 264 and 316 ps.

2 Change
========

The leakage stage now reads every pin over a slew or capacitance limit with
its slack (``flow/limit_faults.tcl``). After each batch, a swap is undone
where a pin that met its limit goes over it, or where a pin already over it
loses more than 0.1 ps. The cells near such a pin are the cells on its net
and the drivers of its driver's inputs. ``5_4_leakage_limits.rpt`` lists
the pins over a limit before the swaps and each refusal.

A new stage after it (``flow/electrical_repair.tcl``, ``make
top-electrical`` and ``make tile-electrical``) repairs the pins that are
still over a limit on the extracted layout. A driver on RVT or LVT first
moves to SLVT, which keeps its footprint and wires. A net still over its
limit then gets a buffer (``ELECTRICAL_BUFFER``, BUFx4f_ASAP7_75t_L) half
way from the driver to the farthest faulty pin, driving the loads of the
far half. Every other cell stays locked while the buffer is placed, and the
split net is routed again by an incremental global and detailed route. The
stage fails if a pin is still over a limit, the router leaves a violation,
or the worst slack falls below zero.

3 Results
=========

The leakage stage run again on the routed top of bc1564c refused the swap
of rebuffer17070 in three batches (``5_4_leakage_limits.rpt``)::

  Pins over a limit before the swaps (kind, pin, slack in ps or fF)
  slew       rebuffer19503/A                                  -23.2
  slew       rebuffer31371/A                                  -22.1

  Swaps undone for a limit (batch, kind, pin, slack, swapped cells near it)
  138    slew   rebuffer31371/A    -36.6  rebuffer17070 BUFx3_ASAP7_75t_SL -> BUFx3_ASAP7_75t_L, ...
  140    slew   rebuffer31371/A    -36.6  rebuffer17070 BUFx3_ASAP7_75t_SL -> BUFx3_ASAP7_75t_L, ...
  147    slew   rebuffer31371/A    -36.6  rebuffer17070 BUFx3_ASAP7_75t_SL -> BUFx3_ASAP7_75t_L, ...

The repair stage then moved load_slew37618 to SLVT and put one buffer on
net17070 (``5_5_electrical.rpt``)::

  swap   load_slew37618 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_SL
  buffer eco_limit59078 on net17070   1 loads,   67.7 um reach, at 163.69 89.91

  figure                       before        after
  setup_wns_ps                   30.4         30.3
  hold_wns_ps                     4.5          4.5
  limit_faults                      2            0
  router_violations                 0

The detailed route of the split net took five iterations to reach no
violation, and the stage took 0.9 minutes. Against the stage of bc1564c,
the top kept its leakage (2.453 mW at SS without tiles and SRAMs) and its
SLVT share (3.45% against 3.46%). On the tile, whose routed layout has no
pin over a limit, the stages give the same swaps and figures as before,
and the repair stage changes nothing.

Sign-off's electrical and slack checks of this layout (``signoff run
signoff/aru_top.toml --only electrical,slack``, 13.5 minutes) passed
every item but the pending row of the two slews, which it asked to remove.
The worst slew at SS is now 287.6 ps, at rebuffer19503/A. Setup slack was
+35.9 ps and hold +5.1 ps, as at bc1564c.

4 Not checked
=============

The layout of this record was built from bc1564c's routed top, so it
lacks every later change of the RTL. The whole sign-off, flat timing and
the power check ran on the release layout and are recorded there.
