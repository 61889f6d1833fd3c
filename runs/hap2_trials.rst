Release 2.0: clock tree trials and the first layout
=====================================================

The recovery plan (see the 2.0 breakdown record) puts 2.16 mW of the 1.2
idle figure in the free side of the ``clk_core`` tree. We judged each layout
change on the placed 2.0 database (``build/hap2/placed.odb``, the 1.2
netlist on the 1.2 outline) at the clock tree stage, before repair, and took
the one that held its gain to a routed layout. The trials ran before the
breakdown record was committed, though after its table had been read off
the 1.2 layout.

How the trials were judged
--------------------------

At the tree stage there is no simulation of the new netlist, so the idle
figure is an estimate: the activity of the 1.2 release run's idle window,
matched by net name, with every new net behind a gate given the activity of
the gate's own output, wires estimated from placement, and the same classes
as the breakdown. On the unchanged tree this estimate reads 2.993 mW against
the 3.005 mW that the idle check measures on the routed 1.2 layout. Slack is
read at ss and ff before any repair; the 1.2-style tree starts at +0.663 ns
setup and -0.188 ns hold, which repair mends. The clock slew is the worst
at a register clock pin at the typical corner, against the 150 ps limit.

.. list-table:: Tree-stage trials (estimates; slack before repair)
   :header-rows: 1

   * - Trial
     - Idle (mW)
     - Setup / hold (ns)
     - Slew tt (ps)
     - Outcome
   * - 1.2-style tree (skew bound 0.25 ns)
     - 2.993
     - +0.663 / -0.188
     - 129
     - reference
   * - Leaf clusters of up to 30 sinks
     - 2.644
     - +0.674 / -0.199
     - 121
     - taken
   * - Leaf clusters of 40, 50 or 64
     - 2.539 to 2.891
     - about +0.68 / -0.2
     - 152 to 267
     - slew over 120 ps at many registers
   * - Clusters of 30, slew aim at 1.2 times the cells' limit, no inverters
     - 2.212
     - +0.785 / -0.078
     - 387
     - slew limit broken at 9,908 pins
   * - Free branch unpadded (insertion delay behind gates ignored)
     - 2.662
     - -1.400 / -2.340
     - 
     - setup lost on hundreds of gated paths
   * - Gates moved onto an early net beside the root, padding below them
     - 2.798 to 2.898
     - -5.491 to -0.279
     - 
     - free flip-flops still need the whole tree
   * - All free sinks on an early tree, padding with delay cells ahead of
       flip-flops and below gates
     - 3.053
     - +0.488 / -0.835
     - 
     - the early tree costs as much as the padded one
   * - Free gates of the input buffer (68) or all 126 placed at the centre
       cluster, or with the unit gates beside the trunk
     - 2.631 to 2.815
     - about +0.65 / -0.2
     - 119 to 124
     - no gain over clusters of 30

The trials agree on one cause. Seventy single-load buffers pad the free
sinks, but removing the padding leaves the tree that reaches 222 sinks in
two clusters 800 um apart and at the eight SRAMs, and that tree alone draws
about 1.4 mW at 78 MHz, most of it in the switching of its wires. Moving the
gates, or feeding them first, shortens none of those wires, because the
free flip-flops stay where their logic is. Fuller leaf clusters take out
leaf drivers and some padding without moving any sink, and hold the slew.

First 2.0 layout
----------------

``make build/hap2/final.odb`` with leaf clusters of up to 30 sinks, then the
idle check on ``final.v``, ``final.def`` and ``final_slow.spef`` with the
1.2 testbench and cases:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (release run)
     - 2.0, first layout
   * - Idle standard-cell power (typical)
     - 3.006 mW
     - 2.600 mW
   * - Busy standard-cell power
     - 27.740 mW
     - 26.860 mW
   * - Idle against busy
     - 10.8%
     - 9.7%
   * - Frame average, 1,398 busy cycles of 26,000
     - 4.34 mW
     - 3.90 mW
   * - Setup slack, ss (flow report)
     - 
     - +1.357 ns
   * - Hold slack, ff (flow report)
     - 
     - +0.137 ns

Sign-off's timing, clock, electrical, parasitic, placement, routing and
antenna groups passed on this layout (setup +1.510 ns, hold +0.126 ns),
from ``signoff run signoff/hap2.toml --only`` with those groups.

The idle figure misses the 2.00 mW target by 0.60 mW. The remaining
saving lies in the sinks of the free branch, which only an RTL change
reaches (a module-level gate ahead of the free modules' inferred gates), so
the target stays open in the list of open items with this figure.
