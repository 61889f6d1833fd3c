Release 2.0: idle power breakdown of 1.2 and recovery plan
============================================================

The block is busy for about 1,400 of the 26,000 ``clk_core`` cycles of a
frame. In the 1.2 release run the standard cells drew 27.74 mW over the busy
window and 3.006 mW over the idle window (typical corner, extracted wires,
the workload run), which is 0.50 uJ busy and 0.95 uJ idle per frame and
4.34 mW on average. Two thirds of the energy is spent between frames.
Release 2.0 must bring the idle figure to 2.00 mW or less on a new layout of
the 1.2 netlist, with busy power no higher than 1.2's.

Breakdown
---------

The table comes from the idle check's breakdown by class
(``checks/power_classes.py``) on the 1.2 layout (``eco12.def`` with
``eco12_slow.spef``), with the activity of the 1.2 release run's workload
windows. The per-instance reports sum to the power report's totals
exactly. The classes' rows count internal and switching power, and leakage
has a row of its own.

.. list-table:: Standard-cell power of 1.2 by class (mW, typical)
   :header-rows: 1

   * - Class
     - Instances
     - Idle
     - Busy
   * - Clock trunk to the unit gates
     - 5
     - 0.176
     - 0.176
   * - Free buffers feeding the SRAM gates
     - 29
     - 0.550
     - 0.550
   * - Other buffers of the free branch
     - 94
     - 1.431
     - 1.431
   * - Clock gates (clock pins and outputs)
     - 664
     - 0.296
     - 1.203
   * - SRAM request pipeline on the free clock
     - 16
     - 0.060
     - 0.068
   * - Port registers and scan chain ends
     - 60
     - 0.043
     - 0.044
   * - Other free registers (sequencer, sample buffers, register block,
       synchronizers)
     - 1046
     - 0.224
     - 0.229
   * - Registers below the unit and SRAM gates
     - 9029
     - 0.000
     - 9.059
   * - Buffers below clock gates
     - 1049
     - 0.000
     - 5.816
   * - ``ring_clk`` tree and registers
     - 159
     - 0.153
     - 0.153
   * - Data logic
     - 40286
     - 0.071
     - 9.008
   * - Leakage, all standard cells
     -
     - 0.001
     - 0.001
   * - Sum
     -
     - 3.005
     - 27.737

Lines of the power report that the table sums to::

    idle  Sequential  4.231671e-04 1.887542e-06 9.826751e-08 4.251529e-04  13.8%
    idle  Clock       1.253437e-03 1.255250e-03 5.875478e-07 2.509274e-03  81.4%
    busy  Sequential  8.550663e-03 9.466774e-04 9.920879e-08 9.497439e-03  29.4%
    busy  Clock       4.373530e-03 4.857699e-03 5.875959e-07 9.231817e-03  28.5%

The buffers that run between frames are the 128 of the free side of
``clk_core`` (5 + 29 + 94), which draw 2.16 mW, 72% of the idle figure.
By cell they are 33 ``clkbuf_16``, 35 ``clkbuf_8`` and 60 ``clkbuf_4``.
Their sinks are the clock pins of 136 gates (the two unit gates, the eight
SRAM gates and 126 gates that synthesis inferred on the free registers of
the sample buffers, the output buffer, the register block and the
sequencer) and of 86 flip-flops that no gate reaches. Of these flip-flops,
27 are in the input buffer near the microphone pins (x about 250 um),
40 in the sequencer, the register block and the output buffer near the
centre of the die (x about 1,050 um), 16 in the request pipelines of the
eight SRAM wrappers inside their fences, two are the core reset
synchronizer, and one is the receiver-clip flag of 1.2.

Seventy of the 128 buffers drive a single load. They are the padding that
the tree builder adds so that the free sinks arrive with the gated
registers, which sit two gates and two subtrees deeper; they draw
0.59 mW. Another 33 buffers feed only gates and no flip-flop (0.44 mW).
The rest feed at least one free flip-flop. The free flip-flops and gates
lie in two clusters about 800 um apart and at the eight SRAMs, so the tree
that reaches them spans the die whatever the padding.

Each ``clkbuf_16`` on the free side draws 11.6 uW inside the cell and
18.5 uW into its load at 78 MHz, a ``clkbuf_8`` 7.1 and 9.9 uW, a
``clkbuf_4`` 3.4 and 1.8 uW.

The spare flip-flops of 1.1 have their clock pins tied and are no class.
The flag of 1.2 is one of them with its clock joined, and is counted among
the other free registers. Positions are those of the 1.2 layout's DEF. The SRAM request pipelines sit in their fences at
the band's edges and ``ring_clk`` clocks only the ring node, so no layout
change reaches those two rows, and they are booked at zero saving.

Recovery plan
-------------

Each change is given the saving that the table predicts. The savings overlap, since a buffer can be padding and feed
a gate at once, so they are not summed.

.. list-table::
   :header-rows: 1

   * - Change
     - Rows it reaches
     - Predicted idle saving
   * - Fuller leaf clusters on the free side, so that fewer and smaller
       leaf drivers feed the free sinks, with the clock slew at the
       registers kept near 120 ps at the typical corner
     - free branch
     - up to 0.6 mW (the single-load buffers) and a share of the leaves
   * - Gated branches split from the trunk in its first levels, with the
       gates placed beside the trunk and the padding moved below them
     - buffers that feed only gates
     - 0.44 mW
   * - Free flip-flops that no port path or chain end reaches left
       unpadded, with hold then repaired on data paths
     - single-load buffers above free flip-flops
     - part of 0.59 mW
   * - Port registers and scan chain ends kept at the mean arrival
     - none (they keep their padding)
     - 0
   * - SRAM request pipelines and ``ring_clk``
     - none
     - 0

If the layout changes together stay above 2.00 mW, the rest of the saving
must come from the sinks themselves: the 126 inferred gates and the 86
flip-flops of the free branch. That needs a module-level gate in front of
the free modules' inferred gates, which is an RTL change with its own patch,
IHP reference and proofs, and is made only if the layout trials show that
the layout cannot give the saving.
