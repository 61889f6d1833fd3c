Release history
===============

The block has been released six times. Each release is a commit, and
``make signoff`` still rebuilds the layout of every release to the checksum
that ``flow/releases.sha256`` holds for it. The RTL is frozen at commit
9f012e3 (``runs/rtl_freeze.rst``). The RTL of 1.2 and 2.0 is the frozen RTL
with the 1.2 patch in ``eco/``, and the RTL of 2.1 adds the 2.1 patch.
Release 3.0 has the RTL of 2.1.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Release run
   * - 3.0
     - 009c4e3
     - layout 3.0-1 (``flow/hap3.mk``)
     - ``runs/hap_release_3_0.rst``
   * - 2.1
     - 01de5f4
     - layout 2.1-1 (``flow/hap21.mk``)
     - ``runs/hap_release_2_1.rst``
   * - 2.0
     - faacf55
     - layout 2.0-3
     - ``runs/hap_release_2_0.rst``
   * - 1.2
     - 31124f0
     - the 1.2 metal-only ECO (eco12-1)
     - ``runs/hap_release_1_2.rst``
   * - 1.1
     - e7fe490
     - route-4 with the 1.1 ECO (eco-1)
     - ``runs/hap_release_1_1.rst``
   * - 1.0
     - b0301ba
     - route-4
     - ``runs/hap_release_1.rst``

Layout 3.0-1 is the layout of record. Route-4 with the 1.1 ECO (eco-1), the
1.2 metal-only ECO (eco12-1), layout 2.0-3 and layout 2.1-1 are the layouts
of the earlier releases, which ``make signoff`` rebuilds to their
checksums.

Over these releases we closed the specification and model, the full RTL, the
testbench (ten runs, bit-exact against the model), synthesis for both kits,
the floorplan, scan, clock tree, routing and GDS, the hand-off views with
their read-back, and the project's own checks, the 1.1 ECO with its spare
cells and decap, the 1.2 receiver clip flag, the 2.0 layout with its release
run, and the 2.1 module clock gates with their proofs, lockstep bench, duty
check and layout. The closure review of route-4 is in
``runs/hap_closure.rst``, the hand-off in ``runs/hap_handoff.rst``, the
ECOs in ``runs/hap_eco_1_1.rst`` and ``runs/hap_eco_1_2.rst``.

Release 3.0
-----------

Release 3.0 runs ``clk_core`` at 98.304 MHz (10.17 ns), four times the usual
24.576 MHz audio master clock, with the function, cycles, outline, pins,
macro places, power grid and abstract of 2.1, so that the chip can take it
in place of 2.1 with a faster clock. Its RTL is that of 2.1
(``eco/patch3.mk`` applies no patch). The plan (``runs/hap3_plan.rst``)
timed layout 2.1-1 at 10.17 ns and found 1,433 data paths and two gate
enables failing. Synthesis for the new period (``tools/synth3.tcl``), the
gates' leads at placement, the input buffer's gate beside its registers and
a clock gate ECO on the routed database closed them
(``runs/hap3_layout.rst``). The layout is ``make final-3.0``
(``flow/hap3.mk``, ``signoff/hap3.toml``).

Release 3.0 is commit 009c4e3. From a clean clone of it with an empty build
folder, ``make signoff`` (58.2 min), ``make -j2 handoff`` (6.0 min) and
``signoff run signoff/hap3.toml --release`` (36.0 min) were run one at a
time (``runs/hap_release_3_0.rst``). The handoff passed, and the release run
ended SIGNOFF PASS hap3. ``make signoff`` ended "open" on the row
``spares-report-3.0`` alone, rebuilt 1.0 to 2.1 to their checksums, and
built 3.0 to the DEF and GDS of layout 3.0-1, which ``flow/releases.sha256``
now holds (``hap3_layout/final.def`` sha256 f99504ae..., ``final.gds``
502745f9...). The current targets and results of 3.0 are in the README.

Release 2.1
-----------

Release 2.1 puts module clock gates ahead of the sequencer, both sample
buffers, the register block and the eight memories' gates, so that between
frames only four synchronizer flip-flops and the clock pins of seven gates
stay on the free clock. It changes the clock gating of the 1.2 RTL only,
with the same function and cycle behaviour at every port, and is laid out
anew on the 2.0 flow with the outline, pins, macro places, fences and power
grid of 1.2, so that the chip can take it in place of 1.2 or 2.0. The RTL
change is ``eco/rtl_2_1.patch``, which ``make patch-2.1`` applies after the
1.2 patch to a copy in ``build/hap21/src``, and the layout is ``make
final-2.1`` (``flow/hap21.mk``, ``signoff/hap21.toml``). The plan of the
gates, with their enables, duty and predicted saving, is in
``runs/hap21_plan.rst``, the layout in ``runs/hap21_layout.rst``, the
proofs in ``runs/hap21_gate_proofs.rst`` and the lockstep bench in
``runs/hap21_lockstep.rst``.

Release 2.1 is commit 01de5f4. From a clean clone of it with an empty build
folder, ``make signoff`` (80.3 min), ``make -j2 handoff`` (6.0 min) and
``signoff run signoff/hap21.toml --release`` (33.2 min) were run one at a
time. ``make signoff`` ended "open" on the rows of ``tb/pending`` alone,
the handoff passed, and the release run ended SIGNOFF PASS hap21. The flow
rebuilt 1.0, 1.1, 1.2 and 2.0 to their checksums and 2.1 to the DEF and
GDS of layout 2.1-1, which ``flow/releases.sha256`` now holds
(``hap21_layout/final.def`` sha256 5be1a843..., ``final.gds``
b19c78f0...). ``runs/hap_release_2_1.rst`` records that run and the two
before it. An earlier ``make signoff``, at 8d7bad4, took 63.5 min.

The targets of 2.1 stand beside the figures of 2.0 below.

.. list-table:: 2.1 targets (layout 2.1-1)
   :header-rows: 1

   * - Target
     - Limit
     - 2.1
     - 2.0
     - Run
   * - idle standard-cell power, typical, workload's idle window
     - at most 2.00 mW
     - 0.537 mW
     - 2.655 mW (1.2: 3.005 mW)
     - ``make check-idle-power-2.1``, all three in one run
   * - busy standard-cell power, same run
     - at most 27.74 mW
     - 25.335 mW
     - 26.356 mW
     - the same run
   * - idle against busy
     - at most 15%
     - 2.1%
     - 10.1%
     - the same run
   * - frame-average standard-cell power
     - stated
     - 1.87 mW
     - 3.93 mW (1.2: 4.34 mW)
     - from the two windows, 1,398 busy cycles of 26,000
   * - gate duty over the idle window
     - at most 1% each
     - 0.057% (``u_cg_in_buf``), 0% for the other four
     - 
     - ``make check-gate-duty-2.1``
   * - every locked limit of ``hap``
     - SIGNOFF PASS
     - SIGNOFF PASS, 68.72 mW, IR 0.21%
     - SIGNOFF PASS, 69.65 mW, IR 0.20%
     - ``signoff run signoff/hap21.toml``, and with ``--release`` in the
       release run
   * - setup at ss; hold at ff; hold buffers inserted by the flow
     - stated
     - +1.319 ns; +0.110 ns; 562
     - +1.014 ns; +0.124 ns; 542
     - the same sign-off run; the flow's logs
   * - port registers against the mean clock arrival, ss / tt / ff
     - 500 ps
     - 131 / 82 / 62 ps; mean latency 3.672 ns at ss
     - 130 / 88 / 61 ps; 3.438 ns
     - the same sign-off run
   * - synthesized cells
     - stated
     - 40,915
     - 40,965 (the 1.2 synthesis)
     - the same sign-off run
   * - abstract
     - equal to 1.2's
     - equal but for 60 pins' antenna figures
     - equal but for 62 pins' antenna figures
     - ``make handoff``
   * - function against 1.2
     - unchanged at every port
     - five gate proofs, 24 lockstep runs and the locked bench pass
     - 
     - ``make proofs-2.1``, ``make lockstep-2.1``, sign-off's bench

Results of layout 2.1-1
~~~~~~~~~~~~~~~~~~~~~~~

Figures are of the 2.1 layout (layout 2.1-1), from its sign-off run and
project checks (``runs/hap21_layout.rst``) unless the last column names
another run. Figures through the sky130 SRAM rest on its typical-only view
and are estimates. The 2.0 figures are in ``runs/hap_release_2_0.rst`` and
the 1.2 figures in ``runs/hap_release_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - ``clk_core`` setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty
     - 12.82 ns, slack >= 0
     - +1.319 ns
     - sign-off of 2.1-1
   * - hold, ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.110 ns at ff, +0.474 ns at ss
     - sign-off of 2.1-1
   * - frame latency, last input sample to first output sample
     - 4,000 cycles
     - 1,390 cycles (2,770 for a queued frame)
     - bench ``test=workload``, ``test=burst``, sign-off of 2.1-1
   * - standard-cell idle power between frames, against full load
     - 15%
     - 2.1% (0.537 mW against 25.335 mW, typical corner)
     - ``make project-checks-2.1`` on 2.1-1
   * - static IR drop per rail, 5 mW per active SRAM
     - 3%
     - 0.21% (3.7 mV)
     - sign-off of 2.1-1
   * - starting utilization, aspect ratio
     - 45%, 1.5:1
     - 45.0% at 1.50:1 (49.5% routed)
     - ``make project-checks-2.1`` on 2.1-1
   * - signals on met1 to met4, supply on met5
     - met4, met5
     - met1 to met4 only, straps on met5
     - sign-off of 2.1-1
   * - die area, fixed at RTL freeze
     - 4,436,100 um2
     - 4,436,046 um2 (2,576.46 x 1,721.76 um)
     - sign-off of 2.1-1
   * - synthesized cells, sky130
     - about 38,000
     - 40,915 in the 2.1 synthesis (``LANES = 2``, sign-off's count); 40,965
       in the 1.2 synthesis; 41,037 in 1.0
     - sign-off of 2.1-1
   * - IHP reference setup and recovery, slow 1.08 V 125 C
     - slack > 0
     - setup +3.333 ns, recovery +11.034 ns; hold -0.681 ns on SRAM inputs
     - ``make timing-ihp-2.1``
   * - IHP and sky130 output streams on the sustained workload
     - bit-identical
     - 256 of 256 samples equal (2.1 IHP synthesis against the 2.1
       ``final.v``)
     - ``make project-checks-2.1`` on 2.1-1
   * - scan shift through every chain
     - 8 chains
     - 8 of 8 (1,451, 6 x 1,450 and 149 flip-flops, stitched again by
       placement)
     - ``make project-checks-2.1`` on 2.1-1
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 90% (six survivors argued in the design review)
     - sign-off of 2.1-1
   * - RTL line and branch coverage
     - 90%
     - 99.3%, 99.1%
     - sign-off of 2.1-1
   * - spare cells
     - about 2% of the cells; in 2.0 and 2.1 placed by the flow
     - 880 (2.1%) in 55 clusters; a register is 70.5 um from a spare
       flip-flop at the median, 351 um at most
     - ``make spares-report-2.1`` on layout 2.1-1
   * - decap in the whitespace
     - stated
     - 176,827 cells, 7.31 nF (2.0: 177,029 cells, 7.33 nF; 1.1: 175,324
       cells, 7.25 nF)
     - ``make spares-report-2.1`` on layout 2.1-1
   * - timing views against flat timing, every port, ss, tt, ff
     - 20 ps
     - 11.6 ps at ss, 4.2 ps at tt, 3.3 ps at ff
     - ``make handoff`` on 2.1-1

Commands of 2.1
~~~~~~~~~~~~~~~

The commands of 2.1, described in full as of the release:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - synthesis of 1.0, 1.2 and 2.1 for both kits and every layout to GDS
       (1.0, the 1.1 ECO, the 1.2 ECO, 2.0 and 2.1), the five DEFs and the
       2.1 GDS against their release checksums (``make check-releases``),
       equivalence of ``eco12.v`` and the 2.0 ``final.v`` with the 1.2 RTL
       and of the 2.1 synthesis, the 2.1 ``final.v`` and the 2.1 IHP
       synthesis with the 2.1 RTL, the gate proofs with their bad copies
       and redundant terms, the lockstep bench, timing of the 2.1 IHP
       reference, the sign-off command on the 2.1 layout and in part on the
       2.1 IHP reference, and the project checks on 2.1. It ends with
       "every step passed", with "open:" and the rows of ``tb/pending``
       whose checks failed, or with "failed:" and the steps that failed.
       From a clean clone of 01de5f4 with an empty build folder it took
       80.3 min (the release run of 2.1; 63.5 min at 8d7bad4). The 1.0,
       1.1, 1.2 and 2.0 configurations are run by hand.
   * - ``make handoff``
     - the views of the 2.1 layout that the chip takes (GDS, abstract,
       netlist, timing views at ss, tt and ff, parasitics, plain
       constraints) in ``build/hap21_layout/handoff`` and of the 2.1 IHP
       reference, each read back. The abstract must equal the one written
       from 1.2 but for its antenna figures, and the timing views must
       agree with flat timing (``runs/hap_release_2_1.rst``; for 2.0
       ``runs/hap2_handoff.rst``). ``HANDOFF_RELEASE=2.0`` hands off 2.0
       into ``build/hap2/handoff`` with the 1.2 IHP reference, and
       ``HANDOFF_RELEASE=1.2`` hands off 1.2 into ``build/hap/handoff``,
       held to 1.1's abstract.
   * - ``make timing-ihp-2.1``, ``make check-reference-2.1``
     - timing of the 2.1 IHP reference, and its receiver streams against
       the 2.1 sky130 netlist (``REFERENCE21_SKY130`` names another, such
       as the layout's)
   * - ``make proofs-2.1``
     - for each of the five module clock gates of 2.1, a proof that no
       register behind the gate changes at an edge before which its enable
       was low, on logic first proved equal to the 1.2 logic of its units
       (``formal/``, ``runs/hap21_gate_proofs.rst``)
   * - ``make proofs-2.1-bad``
     - the same proofs on copies of the 2.1 RTL with one enable term taken
       out, and the link to 1.2 on copies with one change; it passes only
       if every copy fails
   * - ``make check-gate-duty-2.1``
     - the workload on the 2.1 RTL, failing when a module clock gate is
       open in more than 1% of the clk_core cycles of the idle window
       (unit gates listed), in ``build/checks/gate_duty_2_1``; about 5 s
   * - ``make check-gate-duty-2.1-bad``
     - the same check on a copy of the 2.1 RTL whose sequencer gate is
       always open, which passes only when the check fails on that gate
   * - ``make clock-figures-2.1``
     - the figures of ``make clock-figures-2.0`` for 1.2, 2.0 and the 2.1
       layout, with the gate levels, the registers and latency below each
       module and unit gate, the shift hold between differently gated
       branches, the enable setup and hold at each gate and the half-cycle
       SRAM read path at ss, in ``build/clock_figures/clock_figures_2_1.txt``
   * - ``make spares-report-2.1``
     - the reports of ``make spares-report-2.0`` on the 2.1 layout, and for
       each spare cluster the nearest leaf directly below a module gate,
       with its latency, its slew headroom at tt and the gate's enable slack
   * - ``make check-spares-2.1``
     - the rule of ``make check-spares-2.0`` on the 2.1 layout, whose free
       branch keeps only the gates and four synchronizer flip-flops, so it
       fails (49 of 55 clusters)
   * - ``make check-gates-idle-2.1``
     - ``tb21/tb_gates_idle.sv`` on the 2.1 RTL of both kits: every gated
       clock stays still while the block is idle, the input buffer's opens
       for one sample pair, and shift opens every gate
   * - ``make check-gates-idle-2.1-bad``
     - the same bench on two IHP copies that hold the filterbank's gate and
       the register block's gate open, the two clock-gate mutants of the
       IHP draw; passes only when the bench fails on both
   * - ``make lockstep-2.1``
     - the 2.1 RTL beside the 1.2 RTL in one simulation, every output of
       ``hap`` compared at every edge of both clocks: the 11 runs of the
       locked bench, unchanged, and the 13 runs of the lockstep bench in
       ``tb21/`` (shift, resets, the clear's end, back-pressure, the
       memory window, registers, random traffic). About 75 s on two threads
       (``runs/hap21_lockstep.rst``).
   * - ``make lockstep-2.1-mutants``
     - each row of ``tb21/mutants.tsv`` removes one enable term from a copy
       of 2.1, and the target fails if every run passes on it. Each mutant
       stops at its first catching run (2 min 43 s), or takes every run
       with ``LOCKSTEP_ALL_RUNS=1`` (11 min)
   * - ``make lockstep-2.1-verilator``
     - the runs of ``make lockstep-2.1`` on models built by Verilator
       (4 min 31 s)

Open at the release
~~~~~~~~~~~~~~~~~~~

These items were open at the release of 2.1, given here in full with
what was tried.

* ``hap21_ihp:mutants`` in ``tb/pending``, a ``tool:`` row. The IHP draw of
  2.1 keeps two mutants that hold a clock gate open, which change power and
  no output. The check's own proof of each gives no answer within its
  limit, also at three times the time, and the flattened netlist that it
  simulates has no names for the gated clocks, so no bench can read them
  there. It ends at 25 of 30 (83.3%) against 85%. It was tried again at
  bb58e0d with the command's version 1.6d and in the release run, with the
  same survivors. ``make check-gates-idle-2.1``, a bench that reads the
  gated clocks in the 2.1 RTL of both kits and fails on both held-open
  gates, stands in.
* The 2.0 spare rule, a free ``clk_core`` leaf at the registers' latency
  near each spare cluster, fails on 49 of the 55 clusters of 2.1 (2.0: 36),
  since only the gates and four synchronizer flip-flops stay on the free
  branch. It stays in view as ``make check-spares-2.1`` and a row of
  ``tb/pending``. The 2.1 provision is the tied-low spare input of each
  module gate's OR and the leaves directly below the module gates, 205 um
  from a cluster at the median and 529 um at most (``make
  spares-report-2.1``).
* ``hap_ihp:slack``, ``hap12_ihp:slack`` and ``hap21_ihp:slack`` in
  ``tb/pending``. The sign-off command times slack only on a routed layout,
  and the IHP reference is a synthesized netlist. They were tried again
  with the 2.1 synthesis and the command's version 1.6d, last at bb58e0d
  for all three, which still asks for a routed database. ``make
  timing-ihp-2.1`` stands in (setup +3.333 ns, recovery +11.034 ns at slow;
  1.2: +3.332 ns and +11.024 ns).
* The equivalence tool was tried on the 2.1 RTL against the 1.2 RTL and
  gave no answer. It refused the RTL as the candidate, and ran out of its
  budget against the 2.1 netlist (its jobs and verdicts are in
  ``tools/``). The gate proofs link the 2.1 register logic to 1.2 with
  Yosys' own equivalence proof instead.
* The gate proofs cover functional mode only (``scan_en`` held low), treat
  the units outside each gate as free inputs, and model the kit's gate cell
  with a latch model of their own that was not compared with the kit's.
  The register block's proof assumes the 1.2 assertion that a receiver
  clip comes only while the filterbank's gate is open.
* The duty check runs one seed and one idle window, on the RTL. The
  workload offers both microphones' samples in the same cycle and makes no
  ring access between frames, so the input buffer's gate is open 0.057% of
  the window and the others not at all. Traffic with separate samples and
  ring polling between frames opens them more.
* Six mutants of 2.1's draw survive that no sequence at the ports can show
  (five in 1.x). The review document gives the argument for each.
* The sky130 SRAM has a typical Liberty view only, so every figure through
  the macros is an estimate: the half-cycle read path (+4.565 ns at ss in
  1.1), the power (44.7 of 71.0 mW) and the static IR drop.
* The canceller has no decorrelation stage, so on correlated input it also
  learns the wanted signal (see the specification, feedback canceller).
* The IHP reference misses hold at 344 SRAM input pins (-0.681 ns at slow,
  review finding DR-7) and at 33 port capture registers (-0.026 ns at fast,
  DR-16). A layout of that kit must repair both, and the memory and
  clock-cell mapping lists what it needs.
* The microphone 1 capture registers are up to 343 um from a spare
  flip-flop, and the decap around the clock gates and the canceller lanes
  is about half the block's average (measured on 1.1,
  ``runs/hap_eco_1_1.rst``).
* In 1.2 no mutant is drawn in the flag's logic (the draw is that of 1.0),
  and no test aims a ring reset at a write of ``STATUS``. The unit bench of
  the register block and ``test=rcv_clip`` test the flag
  (``runs/hap_eco_1_2.rst``).
* The timing views give clock-to-output at nominal delay, so the chip must
  derate the block's cell itself (integration notes, hand-off views).

Release 2.0
-----------

Release 2.0 is commit faacf55, a new layout of the 1.2 netlist whose clock
tree draws less power between frames. It missed its idle target (2.655 mW
against 2.00 mW) after the trials in ``runs/hap2_trials.rst``, which found
that no layout moves the free sinks that 2.1's gates now take. Its release
run is recorded in ``runs/hap_release_2_0.rst``, with the 2.0 figures, and
``make final-2.0`` still rebuilds its layout exactly (``hap2/final.def``
sha256 f4f97617...). Its main figures stand beside 2.1's in the table of
Release 2.1.

The flow placed the spare cells and decap of 2.0: 880 spare cells in 55
clusters, and 177,029 decap cells of 7.33 nF (``make spares-report-2.0`` on
layout 2.0-3).

2.0's own misses stay listed in ``tb/pending``, as 2.0 remains a release:

* ``idle-power-2.0``: idle power of 2.655 mW against 2.00 mW.
* ``spares-report-2.0``: the spare rule fails on 36 of the 55 clusters,
  which have no suitable free leaf nearby.

.. list-table:: Commands of 2.0
   :header-rows: 1

   * - Command
     - What it does
   * - ``make equiv-2.0``
     - equivalence of the 2.0 layout's ``final.v`` (or ``EQUIV20_NETLIST``)
       with the 1.2 RTL
   * - ``make project-checks-2.0``
     - the project checks on the 2.0 layout in ``build/checks/hap2``:
       four-state on the 1.2 RTL, the 1.2 synthesis and the 2.0
       ``final.v``, the 1.2 IHP reference against ``final.v``, scan shift,
       utilization, the idle power beside 1.2 and the spare clusters' free
       leaves. A failing check whose key is listed in ``tb/pending``
       (``idle-power-2.0``, ``spares-report-2.0``) is open: its row is
       printed and written to ``build/checks/hap2/open.txt``; a listed
       check that passes fails the target until its row is removed
       (``checks/listed.sh``). Both listed checks fail on layout 2.0-3
       (idle 2.655 mW against 2.00 mW; 36 of 55 clusters).
   * - ``make check-idle-power-2.0``
     - the idle power of a 2.0 layout in ``build/hap2`` beside 1.2, each
       with its own workload runs and SPEF, and a breakdown of both by class
       in ``build/checks/idle_power_2_0``
   * - ``make spares-report-2.0``
     - the reports of ``make eco-reports`` on the 2.0 layout, and for each
       spare cluster the nearest leaf of the free branch of ``clk_core``
       with its arrival and slew at ss and tt
   * - ``make check-spares-2.0``
     - fails unless every spare cluster of 2.0 has as its nearest free
       ``clk_core`` leaf one no more than 0.2 ns before the registers' mean
       arrival at ss and tt and under 120 ps of slew at tt
   * - ``make clock-figures-2.0``
     - clock arrivals at ss, tt and ff, skew, tree buffers and gates, and
       the shift hold of scan hops between the free branch and a gated one,
       for 1.2 and 2.0 side by side
   * - ``make free-attribution-2.0``
     - the idle power of the free side of ``clk_core`` in the last
       ``make check-idle-power-2.0`` run, by the 2.1 gate that will take
       each free register and gate, with each free buffer shared by the
       count of free sinks below it

Release 1.2
-----------

Release 1.2 adds a receiver clip flag, ``STATUS`` bit 2 (``rcv_clipped``),
that the firmware polls to learn that the receiver stream saturated. A write
of one clears it (specification, Receiver clip flag). It is made by a
metal-only ECO on 18 spare cells of the 1.1 layout. No cell was added,
removed, moved or resized, met5 and via4 are unchanged, and the abstract
equals 1.1's. The frozen RTL stays in ``rtl/``, and the 1.2 RTL, testbench
and model changes are patches in ``eco/`` that ``make patch-1.2`` applies
to a copy in ``build/hap12/src``.

Release 1.2 is commit 31124f0. From a clean clone of it with an empty build
folder, ``make signoff``, ``make handoff`` and ``signoff run
signoff/hap12.toml --release`` (frozen table against 1.1) passed, and the
flow rebuilt the 1.0, 1.1 and 1.2 layouts exactly (``eco12.def`` sha256
aacee3f1...). ``runs/hap_release_1_2.rst`` records that run, with the 1.2
figures, and ``runs/hap_eco_1_2.rst`` the ECO.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - receiver clip flag, 1.2 ECO
     - metal only, signed off against 1.1
     - 18 spares; 0 cells added, removed, moved or resized; 44 nets rerouted on
       li1 to met4; met5 and via4 unchanged (in 2.0 the flag comes from the
       1.2 synthesis)
     - release run at 31124f0

``make eco12`` (``flow/eco12.tcl``) wires the flag from the 1.1 spares onto
1.1 nets that ``make eco12-taps`` proves equal to the 1.2 function, joins
the flag to scan chain 0, and writes the 1.2 layout as
``build/hap/eco12.*``.

.. list-table:: Commands of 1.2
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco12``, ``make eco12-taps``
     - the 1.2 layout in ``build/hap/eco12.*`` from the 1.1 database, its
       pictures and changed layers; the taps found again and proved
   * - ``make patch-1.2``
     - the 1.2 sources in ``build/hap12/src``: a copy of the RTL, testbench,
       model and cases with the patches of ``eco/`` applied in order
   * - ``make synth-1.2``, ``make synth-ihp-1.2``
     - synthesis of the 1.2 RTL for sky130 and the IHP reference
   * - ``make equiv-1.2``, ``make timing-ihp-1.2``
     - equivalence of the 1.2 netlist with the 1.2 RTL, and timing of the
       1.2 IHP reference
   * - ``make check-reference-1.2``
     - the receiver streams of the 1.2 IHP reference against the 1.2 sky130
       netlist (``REFERENCE12_SKY130`` names another, such as the layout's)

Release 1.1
-----------

Release 1.1 is commit e7fe490 (``runs/hap_release_1_1.rst``): the routed
layout of 1.0 with 55 clusters of spare cells (880 cells) and 7.25 nF of
decap (175,324 cells), added by a scripted ECO that moved, removed and
resized no cell. ``make eco`` still rebuilds it exactly (``eco.def`` sha256
57f0952a...).

.. list-table:: Commands of 1.1
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco``
     - the 1.1 ECO on the 1.0 layout: spare cells, decap, GDS and picture
   * - ``make eco-reports``
     - the decap and its capacitance, the spare clusters with their clock
       leaves, and the spares nearest to three registers

Release 1.0
-----------

Release 1.0 is commit b0301ba (``runs/hap_release_1.rst``), and ``make
final`` still rebuilds its layout exactly (``final.def`` sha256
b7657959...). Its synthesis has 41,037 cells.

.. list-table:: Commands of 1.0
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``, ``make synth-ihp``
     - synthesis for sky130 and the IHP reference
   * - ``make sim``
     - the testbench runs in the simulator
   * - ``make final``
     - floorplan, placement with scan, clock tree, routing and GDS of 1.0
   * - ``make project-checks``
     - scan shift, four-state, reference match, idle power, utilization
   * - ``make timing-ihp``
     - timing of the IHP reference at slow and fast with ideal clocks

Rebuilding the earlier releases
-------------------------------

``make signoff`` builds 1.0, 1.1, 1.2 and 2.0 and holds all four to their
release checksums (``make check-releases``). The 1.0, 1.1, 1.2 and 2.0
configurations are run by hand, with ``signoff run signoff/hap.toml``,
``signoff/hap_eco.toml``, ``signoff/hap12.toml`` and ``signoff/hap2.toml``
after ``make final eco eco12 final-2.0``.

``make handoff HANDOFF_RELEASE=2.0`` hands off 2.0 into
``build/hap2/handoff`` with the 1.2 IHP reference (``runs/hap2_handoff.rst``),
and ``HANDOFF_RELEASE=1.2`` hands off 1.2 into ``build/hap/handoff``, held
to 1.1's abstract.
