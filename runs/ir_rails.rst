Static drop on the rails under the Metal5 stripes
=================================================

The release layouts of 957ebe6 and 3d20dcb put their worst static drop at
the west end of the strip, 3.14% and then 2.07% on VSS. Both worst points
lie on the same Metal1 rail, at y = 1,032 um, and the clock tree change
between the two runs only moved the current along it. The earlier record
(``release.rst``) read every rail as joined to every TopMetal1 strap, which
was wrong for 18 of them.

Cause
-----

We sorted the drop maps of the 3d20dcb sign-off run (``ir/VSS.voltage.csv``
and ``ir/VDD.voltage.csv``) by rail. Every rail with more than 10 mV of drop
lay under a Metal5 stripe of its own net: rail 10 of every 20 for VSS and
rail 19 for VDD, nine of each above the macros. Along such a rail the drop
rose smoothly from about 4 mV at the middle of the strip (x = 2,580 um) to
25 mV at the west end and 24 mV at the east end, while every other rail
stayed under 0.5 mV.

The grid script laid each Metal5 stripe half over a rail of its own net, and
connected Metal1 to Metal5 with ``-max_columns 4`` to keep the via arrays off
the lower routing layers. The grid generator then treated the whole 5.1 mm
overlap as one connection and gave it a single four-cut via array in its
middle (``via1_2_5142720_220_1_4`` in the DEF), and it laid no Metal1 to
TopMetal1 stack on those rails at all. So each of the 18 rails was fed through four cuts at the middle of the
strip and carried the current of 2.5 mm of cells on each side as plain
Metal1. The leaf clock buffers, the bridge and the reset logic at the west
end draw the most current along that rail, which is why the worst point sat
there.

The lead that the first strap of each net lies 57 to 95 um inside the core
was checked as well. Those rail ends are fed from one side, but the drop on
the ordinary rails at both ends of the strip was 0.4 mV at most, because a
rail of 95 um carries little current.

Fix
---

Commit a09d879 moves the Metal5 stripes into the middle of a row, clear of
both rails, and drops the Metal1 to Metal5 connection. The stripes now tie
the straps together, and each rail above the macros meets each strap of its
net in one via stack. In the grid stage's DEF, the rails above the macros
now hold 67 VSS and 68 VDD stacks each, and no via array spans the strip
(before, 9 rails of each net had one array and no stack). The rails between
and beside the macros reach one strap of their net in each channel, as
before. A change of the tree or the placement now moves current between
rails that are all fed every 75.6 um, so it cannot bring a rail end near 3%
again.

Figures
-------

Both runs are sign-off IR analyses with the same feed points (an assumed
TopMetal2 grid of 400 um pitch crossing the TopMetal1 straps) and about
12 mW on each net. The ends of the strip are the first and last 50 um of
the core.

.. list-table::
   :header-rows: 1

   * - Layout
     - Net
     - Worst drop
     - Worst point (um)
     - West end
     - East end
   * - 3d20dcb (release sign-off)
     - VSS
     - 24.85 mV, 2.07%
     - (17.0, 1,032.2), rail under a VSS stripe
     - 24.85 mV
     - 24.36 mV
   * - 3d20dcb (release sign-off)
     - VDD
     - 16.11 mV, 1.34%
     - (12.0, 1,066.0), rail under a VDD stripe
     - 16.11 mV
     - 7.75 mV
   * - a09d879 flow, d578bd5 routing (``--only`` ir)
     - VSS
     - 0.35 mV, 0.03%
     - (2,654.4, 911.0), centre of the strip
     - 0.26 mV
     - 0.03 mV
   * - a09d879 flow, d578bd5 routing (``--only`` ir)
     - VDD
     - 0.38 mV, 0.03%
     - (2,658.5, 914.8), centre of the strip
     - 0.18 mV
     - 0.01 mV

On 957ebe6 the same VSS rail dropped 37.6 mV (3.14%) at (14.6, 1,032.2 um).
The figures of the release run are in ``release.rst``.
