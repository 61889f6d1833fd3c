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

The 2.0 layouts
---------------

Each row is ``make build/hap2/final.odb`` with leaf clusters of up to 30
sinks, then ``make check-idle-power-2.0``, which measures 1.2 again beside
it with the 1.2 testbench and cases (1.2: idle 3.005 mW, busy 27.737 mW in
every run). Slack is the flow's report at ss and ff.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup ss / hold ff (ns)
     - Idle (mW)
     - Busy (mW)
   * - 2.0-1
     - first layout, pins placed by the flow as in 1.x
     - +1.357 / +0.137
     - 2.600
     - 26.860
   * - 2.0-2
     - pins fixed at the shapes of 1.2 before placement, since 83 of 94
       pins had moved and the abstract differed
     - +0.530 / +0.127
     - 2.640
     - 26.296
   * - 2.0-3
     - 55 spare clusters as in 1.1 (the 52 busiest tiles and three units),
       since a threshold of 20 registers a tile gave 59 on the pinned
       placement
     - +0.669 / +0.122
     - 2.655
     - 26.356

2.0-1 was measured by the idle check before it failed on a missing SPEF
and on unmatched nets, and 2.0-2 and 2.0-3 by the check as it is now. The
pinned placement costs about 0.8 ns of setup in the flow, on a recovery
path from the core reset synchronizer to a read register of CURVE.

2.0-3 against 1.2, by class (idle check of 2.0-3):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 idle
     - 2.0 idle
     - 1.2 busy
     - 2.0 busy
   * - Clock trunk to the unit gates
     - 0.176
     - 0.124
     - 0.176
     - 0.124
   * - Free buffers feeding the SRAM gates
     - 0.550
     - 0.498
     - 0.550
     - 0.498
   * - Other buffers of the free branch
     - 1.431
     - 1.178
     - 1.431
     - 1.178
   * - Clock gates
     - 0.296
     - 0.297
     - 1.203
     - 1.344
   * - SRAM request pipeline
     - 0.060
     - 0.060
     - 0.068
     - 0.067
   * - Port registers and chain ends
     - 0.043
     - 0.043
     - 0.044
     - 0.044
   * - Other free registers
     - 0.224
     - 0.224
     - 0.229
     - 0.229
   * - Registers below unit and SRAM gates
     - 0.000
     - 0.000
     - 9.059
     - 9.048
   * - Buffers below clock gates
     - 0.000
     - 0.000
     - 5.816
     - 5.160
   * - ``ring_clk`` tree and registers
     - 0.153
     - 0.149
     - 0.153
     - 0.149
   * - Data logic
     - 0.071
     - 0.082
     - 9.008
     - 8.515
   * - Leakage
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - Sum (mW)
     - 3.005
     - 2.655
     - 27.737
     - 26.356

The frame average of 2.0-3 is 3.93 mW against 4.34 mW for 1.2, from the
two windows and 1,398 busy cycles of 26,000.

Clock tree of 2.0-3 against 1.2 (``make clock-figures-2.0``, OpenSTA on the
extracted wires without derates; arrivals in ns, mean / min / max):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0-3
   * - All 10,151 ``clk_core`` registers, ss
     - 3.765 / 3.408 / 3.919
     - 3.421 / 3.260 / 3.611
   * - All registers, tt
     - 2.048 / 1.877 / 2.111
     - 1.849 / 1.775 / 1.941
   * - All registers, ff
     - 1.360 / 1.251 / 1.404
     - 1.222 / 1.171 / 1.283
   * - 58 port registers, ss
     - 3.720 / 3.667 / 3.855
     - 3.364 / 3.300 / 3.513
   * - 14 scan chain ends, ss
     - 3.774 / 3.713 / 3.913
     - 3.413 / 3.339 / 3.485
   * - Skew over all registers, ss / tt / ff
     - 0.512 / 0.233 / 0.153
     - 0.351 / 0.166 / 0.111
   * - Free-side buffers, ``clkbuf_4`` / ``_8`` / ``_16``
     - 60 / 35 / 33
     - 61 / 21 / 24
   * - Buffers below gates, ``clkbuf_4`` / ``_8`` / ``_16``
     - 124 / 279 / 646
     - 249 / 206 / 413
   * - Gates on the free branch / below a gate
     - 136 / 528
     - 136 / 528
   * - Shift hold at ff, worst hop between the free branch and a gated one
     - +0.111 ns
     - +0.127 ns (``u_mem_dly_a.req_d2`` to a filterbank register file
       word, chain 2)

The port registers and chain ends sit within 60 ps of the mean at ss, where
sign-off allows 500 ps.

Spare clusters of 2.0-3 (``make spares-report-2.0``): 55 clusters of 16
cells as in 1.1, 880 cells. Of the 55, 36 have as their nearest free
``clk_core`` leaf one that is early (more than 0.2 ns before the mean,
because it feeds clock gates) or over 120 ps of slew at tt. The nearest
leaf that is neither lies 175 um from a cluster at the median and 504 um at
most. 1.2 has 39 such clusters of 55. The free registers, and so the free
leaves at the registers' latency, lie in two clusters and at the SRAMs,
while the spares sit at the centres of the busiest tiles; a leaf in every
tile would put clock wire across the die that runs between frames. This
is listed as open.

Misses
------

Sign-off's timing, clock, electrical, parasitic, placement, routing and
antenna groups passed on 2.0-1 (setup +1.510 ns, hold +0.126 ns), from
``signoff run signoff/hap2.toml --only`` with those groups. The whole
sign-off run of 2.0-3 is recorded in the release history, section
Release 2.0, and in ``signoff.csv``.

* Idle power: 2.655 mW on 2.0-3 against the 2.00 mW target, 0.65 mW over.
  Busy power (26.356 mW) and the ratio (10.1%) are met. The saving that
  remains lies in the sinks of the free branch, which only an RTL change
  reaches: a module-level gate ahead of the free modules' inferred gates.
  That change needs its own patch after the 1.2 patch, an IHP reference of
  2.0 and its proofs, and was not made.
* Spare clusters: 36 of 55 have no free leaf at the registers' latency
  within reach (see above). The report and its check judge every cluster
  against the free leaves of ``clk_core``, also cluster 53, whose
  registers are on ``ring_clk`` (15 of 16) and whose nearest ``ring_clk``
  leaf lies 8 um away; judged against its own clock the count would be
  35. The check was left as it ran in the release run of 2.0.

Both misses are checks that fail and rows of ``tb/pending``: ``make
check-idle-power-2.0`` and ``make check-spares-2.0``. ``make
project-checks-2.0`` runs them through ``checks/listed.sh``, which counts a
failing check whose key is listed as open and prints its row, and fails on
a failing check that is not listed, on a listed check that passes, and on a
list that it cannot read. Seen on this checkout: ``make check-spares-2.0``
on 2.0-3 fails (36 of 55 clusters) and passes with the bounds relaxed to
5 ns and 1 ns (0 of 55); ``checks/listed.sh`` on a scratch list passes an
unlisted passing command, counts a listed failing one as open (exit 0), and
fails on a listed passing one, an unlisted failing one, a missing list and
a call without ``--``.

Next attempt: gates ahead of the free modules
---------------------------------------------

To size the RTL change before it is made, the 126 inferred gates of the
free modules were taken off the free tree of the pinned 2.0 placement, as
if a closed module-level gate stood ahead of them, and the tree of 2.0 was
built again (tree-stage estimate as above, on ``build/hap2/placed.odb``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Free-side buffers
     - Idle estimate (mW)
   * - 2.0 tree, all free sinks
     - 106
     - 2.842
   * - the 126 inferred gates behind closed module gates
     - 87
     - 2.027
   * - the same and the input buffer's 27 free flip-flops as well
     - 78
     - 1.838

The estimate reads 7% above the idle check on this placement (2.842 mW
against 2.655 mW on 2.0-3), so the first change would bring 2.0 to about
1.9 mW if the module gates stayed closed for the whole idle window. They
will open for each microphone sample and ring access, so this is a bound.
The change needs its own patch after the 1.2 patch, an IHP reference of 2.0
whose streams match the 2.0 netlist, the proofs and the specification's
clocking section, and is the next attempt at the target.
