Release 2.1: the first layout
===============================

Layout 2.1-1 is the 2.1 netlist (``build/hap21/synth.v``, the 1.2 RTL with
the five module clock gates of ``runs/hap21_plan.rst``) on the 2.0 flow:
the 1.2 outline, pins fixed at the shapes of 1.2, the macro places, fences,
grid and met5 straps of 2.0, leaf clusters of up to 30 sinks, and the 55
spare clusters and decap of 1.1. The one new step fixes the input buffer's
gate and its OR beside the clock trunk before placement
(``flow/gates21.tcl``): at (1216.7, 859.5) um, west of the trunk at x
1223.8 um, in the row nearest the middle of the core. Each stage ran on 8
threads; floorplan to global route took 37 s and the rest 52 s.

It met every target at the first attempt, so it is the layout of 2.1.

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ff (ns)
     - Note
   * - placement
     - +1.124
     - +0.298
     - ideal clocks
   * - clock tree, before repair
     - +0.864
     - -0.145
     - 
   * - clock tree
     - +1.402
     - +0.143
     - 
   * - global route
     - +1.140
     - +0.149
     - 921 gcell edges over the adjusted capacity, all with free tracks,
       as in 2.0
   * - final
     - +1.085
     - +0.126
     - no DRC from the router, 562 hold buffers (2.0-3: +0.669 / +0.122,
       542)

``signoff run signoff/hap21.toml --record`` gave SIGNOFF PASS hap21 in
42.4 min (29 passed; frozen, rebuilt, levels, faults and record not
applicable), with other work on the machine:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=40915 power_mw=68.716 setup_slack_ns=1.3188 hold_slack_ns=0.10963
   SIGNOFF PASS hap21: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0-3
     - 2.1-1
   * - setup at ss / hold at ff, sign-off (ns)
     - +1.014 / +0.124
     - +1.319 / +0.110
   * - port registers against the mean, ss / tt / ff (ps)
     - 130 / 88 / 61
     - 131 / 82 / 62
   * - mean latency of the port registers' clock at ss (ns)
     - 3.438
     - 3.672
   * - clock slew at tt, worst (ps)
     - 
     - 122.2
   * - workload power, sign-off (mW)
     - 69.65
     - 68.72
   * - static IR drop, worst rail
     - 0.20%
     - 0.21% (3.69 mV)
   * - synthesized cells (sign-off count)
     - 40,965
     - 40,915

Idle power
----------

``make check-idle-power-2.1`` measures 1.2, 2.0 and 2.1 in one run, each on
its own gate-level workload with its extracted wires and typical cells
(4.1 min):

.. code-block:: text

   PASS idle power 1.2: idle 3.005 mW against busy 27.737 mW, 10.8% against 15%
   PASS idle power 2.0: idle 2.655 mW against busy 26.356 mW, 10.1% against 15%
   PASS idle power 2.1: idle 0.537 mW against busy 25.335 mW, 2.1% against 15%, idle at most 2.00 mW, busy at most 27.74 mW

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 2.0 idle
     - 2.1 idle
     - 2.0 busy
     - 2.1 busy
   * - clock trunk to the unit and module gates
     - 0.124
     - 0.225
     - 0.124
     - 0.225
   * - free buffers feeding the SRAM gates
     - 0.498
     - 0.000
     - 0.498
     - 0.000
   * - other buffers of the free branch
     - 1.178
     - 0.054
     - 1.178
     - 0.054
   * - clock gates
     - 0.297
     - 0.015
     - 1.344
     - 1.115
   * - SRAM request pipeline, port registers, other free registers
     - 0.327
     - 0.014
     - 0.340
     - 0.014
   * - registers and buffers below gates
     - 0.000
     - 0.006
     - 14.208
     - 15.271
   * - ``ring_clk`` tree and registers
     - 0.149
     - 0.147
     - 0.149
     - 0.147
   * - data logic and leakage
     - 0.083
     - 0.075
     - 8.516
     - 8.509
   * - sum
     - 2.655
     - 0.537
     - 26.356
     - 25.335

The plan's tree-stage estimate, scaled by the ratio of 2.0's routed figure
to its estimate, predicted about 0.54 mW. The frame average, from the two
windows and 1,398 busy cycles of 26,000, is 1.87 mW (2.0: 3.93 mW, 1.2:
4.34 mW). Busy power falls by 1.0 mW: the free side of the tree draws
1.85 mW less and the gates 0.23 mW less, while the registers and buffers
below the gates draw 1.06 mW more, since the free modules' registers now
run on gated trees that the busy window keeps open, and the input buffer's
gated clock runs from the middle of the core to the west edge.

Clock tree and spares
---------------------

From ``make clock-figures-2.1`` (OpenSTA on the flow's extraction, no
derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0-3
     - 2.1-1
   * - registers on the free branch
     - 86
     - 4
   * - all registers, mean / min / max at ss (ns)
     - 3.421 / 3.260 / 3.611
     - 3.663 / 3.461 / 3.912
   * - skew at ss / tt / ff (ns)
     - 0.351 / 0.166 / 0.111
     - 0.451 / 0.217 / 0.145
   * - free-side buffers, ``clkbuf_4`` / ``_8`` / ``_16``
     - 61 / 21 / 24
     - 7 / 1 / 6
   * - gates on the free branch / below a gate
     - 136 / 528
     - 7 / 662
   * - registers behind 0 / 1 / 2 / 3 gates
     - 86 / 4,620 / 5,445 / 0
     - 4 / 3,314 / 6,577 / 256
   * - shift hold at ff, worst hop between differently gated branches (ns)
     - +0.125
     - +0.127 (``u_cg_in_buf`` to ``u_cg_fbank``, chain 0)
   * - SRAM read path setup at ss, worst (ns, estimate)
     - +4.576 (CURVE)
     - +4.527 (TAPS_A)

.. list-table:: The gates of 2.1-1 (enable slack with the constraints' OCV)
   :header-rows: 1

   * - Gate
     - Registers
     - Latency at ss, mean (ns)
     - Enable setup ss
     - Enable hold ff
   * - ``u_cg_seq``
     - 66
     - 3.643
     - +5.431
     - +0.918
   * - ``u_cg_in_buf``
     - 571
     - 3.657
     - +1.328
     - +1.327
   * - ``u_cg_out_buf``
     - 282
     - 3.647
     - +2.227
     - +0.834
   * - ``u_cg_mem``
     - 624
     - 3.656
     - +3.801
     - +1.551
   * - ``u_regs.u_cg_regs``
     - 183
     - 3.778
     - +6.494
     - +0.923

The worst enable setup runs from the ``mic0_valid`` port (5.8 ns input
delay) through the input buffer's enable and the gate's OR. Each SRAM's
gate and read register sit under ``u_cg_mem`` together, in the wrapper's
fence beside the macro.

``make spares-report-2.1``: 55 clusters of 16 cells, 880 cells, all unused;
176,827 decap cells, 7.307 nF (2.0-3: 177,029 and 7.325 nF). For each
cluster the nearest leaf directly below a module gate lies 205 um away at
the median and 529 um at most, at 3.468 to 3.762 ns at ss, with at least
36 ps of slew headroom to 150 ps at tt. The 2.0 rule, a free leaf at the
registers' latency, fails on 49 of 55 clusters (2.0-3: 36), because only
the gates and four synchronizer flip-flops stay on the free branch; it is
listed in ``tb/pending`` and ``make check-spares-2.1`` keeps it running.

Proofs, hand-off and GDS
------------------------

* The 2.1 synthesis and the routed netlist ``final.v`` are proved equal to
  the 2.1 RTL (``make equiv-2.1``, ``make equiv-2.1-layout``).
* ``make handoff`` (7.5 min) writes the views of 2.1-1 and the 2.1 IHP
  reference. The abstract equals the one written from the 1.2 layout but
  for 60 pins' antenna figures (2.0-3: 62), and the timing views lie within
  11.6, 4.2 and 3.3 ps of flat timing at ss, tt and ff.
* The GDS is written without date records, so it repeats exactly:
  ``final.def`` sha256 5be1a843..., ``final.gds`` sha256 b19c78f0....

Not run on this layout: a whole sign-off run on an idle machine, and the
release run from a clean clone, which are recorded with the release.
