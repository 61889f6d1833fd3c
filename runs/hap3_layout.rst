Release 3.0: the layout
=======================

Layout 3.0-1 is the 3.0 netlist (``build/hap3/synth.v``, the 2.1 RTL
synthesized for 10.17 ns with ``tools/synth3.tcl``) on the 2.1 flow: the
1.2 outline, pins fixed at the shapes of 1.2, the macro places, fences, grid
and met5 straps of 2.0, leaf clusters of up to 30 sinks, and the 55 spare
clusters and decap of 1.1. It follows the plan record of release 3.0 in
three places:

* Placement times each gate's clock pin with its lead from 2.1-1
  (``constraints/hap3_place.sdc``), since it has no tree.
* The input buffer's gate and its OR are no longer fixed beside the clock
  trunk. The placer put the OR at the west edge beside the microphone pins
  and the gate 267 um in from it, beside its registers, so the gated branch
  is short and the enable no longer crosses half the core.
* A clock gate ECO on the routed database (``flow/eco3.tcl``), described
  below.

Every stage ran on 8 threads. Floorplan to the clock tree took 30 s, and
global route to GDS 75 s, then 84 s with the ECO.

Synthesis
---------

``make synth-3.0`` took 48 s on 8 threads. Its netlist passes the project's
utilization check at 45.38% against 45% +/- 0.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - cells (synthesis report)
     - 40,923
     - 45,557
   * - cell area by the utilization check (um2)
     - 448,899
     - 466,938
   * - start utilization
     - 44.97%
     - 45.38%
   * - synthesis estimate
     - met at 12.82 ns
     - missed by 0.35 ns at 10.17 ns, latest path ``mic0_valid`` to
       ``u_cg_in_buf``

No RTL change was needed, so ``eco/patch3.mk`` applies no patch and the 3.0
sources equal 2.1's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ff (ns)
     - Note
   * - placement
     - +0.331
     - 
     - ideal clocks with the gates' leads, within 5% of the period
   * - clock tree, before repair
     - -0.189
     - -0.116
     - 
   * - clock tree
     - +0.267
     - +0.146
     - every class at or above zero, so routing started
   * - global route
     - +0.112
     - +0.144
     - 2,893 gcell edges over the adjusted capacity, all with free tracks
       (2.1: 921)
   * - final
     - -0.028
     - +0.121
     - the flow's own extraction; no DRC from the router; 608 hold buffers
       (2.1: 562)

At the clock tree stage the worst enable was ``u_cg_in_buf``'s, which the
plan had at -1.279 ns. Its clock pin now leads the registers' mean by 1.455
ns at ss against 2.052 ns in 2.1-1, and the enable path is short.

Clock gate ECO
--------------

Sign-off's clock check on 3.0-1 before the ECO
(``signoff run --only slack,electrical,clocks``) failed on the clock slew
at the registers at tt:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 225 s
           fail slew/func/tt_025C_1v80: 150.64 ps (at most 150), u_chain.u_bf.w_new[4]$_DFFE_PP_/CLK; 8 of 10300 pins over
   figures: period_ns=10.17 setup_slack_ns=0.28294 hold_slack_ns=0.1114

The eight pins hang straight off ``clockgate$_363``, an ``sdlclkp_2`` that
synthesis inferred for ``u_chain.u_bf.w_new``. The flow times ss and ff
only, so it never saw the typical slew. The ECO extracts the routed layout
with typical wires, takes every clock gate whose registers see more than
140 ps at tt to its next drive strength, and lets the router redraw the
nets of those gates alone, before fill. It resized 17 gates (16 from
``sdlclkp_2`` to ``sdlclkp_4`` and one from ``sdlclkp_1`` to ``sdlclkp_2``);
eleven ``sdlclkp_4`` gates between 140 and 150 ps at the flow's typical
wires were left as they are, since none is over sign-off's bound. The
router reported no DRC and no antenna fault, and 2.1 still rebuilt to its
checksums with the changed final stage.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 208 s
   figures: period_ns=10.17 setup_slack_ns=0.28318 hold_slack_ns=0.11138

Sign-off
--------

``signoff run signoff/hap3.toml --record`` gave SIGNOFF PASS hap3 in
35.3 min (29 passed; frozen, rebuilt, levels, faults and record not
applicable), with other work on the machine, and wrote the 3.0 row of
``runs/signoff.csv``. A run without ``--record`` just before it (38.3 min)
passed every item but the record, which had no 3.0 row yet.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=45549 power_mw=88.024 period_ns=10.17 setup_slack_ns=0.28318 hold_slack_ns=0.11138
   SIGNOFF PASS hap3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1-1 (12.82 ns)
     - 3.0-1 (10.17 ns)
   * - setup at ss / hold at ff, sign-off (ns)
     - +1.319 / +0.110
     - +0.283 / +0.111
   * - port registers against the mean, ss / tt / ff (ps)
     - 131 / 82 / 62
     - 192 / 91 / 59
   * - port skew at the port registers, sign-off (ps)
     - 
     - 206
   * - mean latency of the port registers at ss (ns)
     - 3.707
     - 3.876
   * - skew at ss / tt / ff, clock report (ns)
     - 0.451 / 0.217 / 0.145
     - 0.467 / 0.255 / 0.168
   * - clock slew at the registers at tt, worst (ps)
     - 122.2
     - 145.8
   * - worst enable setup at ss, ``u_cg_in_buf`` (ns)
     - +1.328
     - +0.232
   * - workload power, sign-off (mW)
     - 68.72
     - 88.02
   * - static IR drop, worst rail, against 3% (2.1) and 1% (3.0)
     - 0.21% (3.69 mV)
     - 0.26% (4.7 mV)
   * - mutants caught, all and control
     - 86.7%, 90%
     - 86.7%, 90%, the same six survivors
   * - synthesized cells (sign-off count)
     - 40,915
     - 45,549

Placement stitched the eight chains again: chains 0 to 5 hold 1,450
flip-flops each, chain 6 holds 1,451 and the ``ring_clk`` chain 7 holds 149
(``build/hap3_layout/reports/scan_chains.tsv``), and the scan check shifts
256 bits through each at exactly its length.

The SRAM half-cycle read path has +3.161 ns at ss in the clock report,
against +4.527 ns in 2.1. Shift hold at ff is +0.121 ns at worst, on a hop
between two gated branches (2.1: +0.127 ns).

The flow placed the 55 spare clusters of 1.1 and decap in every gap of
three sites or more: 174,954 decap cells, 7.17 nF (2.1: 176,827 cells,
7.31 nF). A register lies 71.9 um from a spare flip-flop at the median and
410 um at most (``make spares-report-3.0``).

Project checks
--------------

``make project-checks-3.0`` on layout 3.0-1 (3 min 58 s) passed every item
but two. The IHP reference check had no 3.0 IHP netlist in that build, so
it could not run and failed; ``make check-reference-3.0`` on its own gives
256 of 256 receiver samples equal. The 2.0 spare rule fails on 46 of 55
clusters (2.1: 49), now listed in ``tb/pending``.

.. code-block:: text

   PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10300 flip-flops)
   PASS utilization: placed 50.2% of the core, 45.4% at the start against 45%, aspect 1.50:1
   PASS gate duty: every module gate open at most 1% of the idle window; worst module gate u_cg_in_buf open 14 of 24582 idle cycles (0.057%)
   PASS shift hold at ff: 10300 scan inputs, 0 below 0, worst 0.121 ns at u_fbank.fbst_wdata[4]$_DFFE_PP_/SCD
   PASS idle power 2.1: idle 0.537 mW against busy 25.335 mW, 2.1% against 15%, frame average 1.870 mW over 26,000 cycles of 12.82 ns
   PASS idle power 3.0: idle 0.766 mW against busy 33.484 mW, 2.3% against 15%, idle at most 2.52 mW, frame average 2.162 mW over 32,768 cycles of 10.17 ns

The idle power of 3.0 is 0.229 mW above 2.1's. We did not break the rise
down by class. The clock runs 26% faster, which alone gives about 0.14 mW,
and the free clock now also runs to the input buffer's gate at the west
edge.

Not run on this layout
----------------------

``make handoff`` (the 3.0 views) ran only on a copy of this layout taken
before the clock gate ECO (views within 11.7 / 3.5 / 2.1 ps of flat timing,
abstract equal to 1.2's but for 48 pins' antenna figures); the release run
gives its figures on the final layout.
