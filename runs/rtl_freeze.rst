RTL freeze
==========

The RTL was frozen at commit 9f012e3, the last change to ``rtl/``. The
figures below are from the synthesis of that RTL (``make synth``) and from
the floorplan that the flow sizes from it (``make floorplan``,
``reports/floorplan.rpt``). From here an RTL change needs a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, sky130, ``LANES = 2``
     - 41,045 (10,299 flip-flops)
   * - synthesized standard-cell area
     - 450,140 um2
   * - macro area, eight SRAMs of 479.78 x 397.5 um
     - 1,525,700 um2
   * - core at 45% utilization and 1.5:1
     - 2,566.34 x 1,710.88 um, 4,390,700 um2
   * - die, with a 5 um margin
     - 2,576.46 x 1,721.76 um, 4,436,100 um2
   * - synthesized cells, IHP reference, after buffering
     - 55,035

The frame latency of this RTL is 1,390 cycles on the sustained workload, and
the testbench covers 99.3% of its lines and 99.1% of its branches over its
ten runs, from sign-off's coverage check.

Two cell counts were taken before ``LANES`` was set, on the RTL of a574748:
41,069 cells with two lanes and 32,349 with one. Two lanes are nearest the
planned 38,000 cells, and one lane would break the 4,000-cycle limit for a
queued frame, so ``LANES`` stays at 2.

Release 1.2 changes the RTL after the freeze: it adds the receiver clip flag
in ``STATUS`` bit 2, which the system's firmware needs because it cannot
read the receiver samples. ``rtl/`` stays at 9f012e3, so that the 1.0 and
1.1 layouts still rebuild bit for bit. The change is ``eco/rtl_1_2.patch``,
which make applies to a copy under the build folder, and it is made on the
spare cells of 1.1 by an ECO in the metal layers. The figures above are
those of the frozen RTL.

Release 2.1 changes the RTL's clock gating only, after the 2.0 trials and
the 2.0 power breakdown showed that no layout can move the free sinks of the
``clk_core`` tree: 222 clock pins (126 gates that synthesis infers in the free
modules, 86 free flip-flops, the unit and SRAM gates) in two clusters 800 um
apart and at the eight SRAMs, whose tree draws about 1.4 mW between frames
and leaves 2.0 at 2.655 mW against the 2.00 mW idle target. The change puts
a module clock gate ahead of the sequencer, both sample buffers, the
register block and the eight SRAM gates, so that only four synchronizer
flip-flops and the gates' clock pins stay on the free branch. Function and
cycle behaviour at every port are those of 1.2. The change is
``eco/rtl_2_1.patch``, applied after the 1.2 patch to a copy under the build
folder, so that 1.0 to 2.0 still rebuild to their checksums. Synthesized
with the 2.1 script, the 2.1 RTL has 40,923 cells (1.2: 40,973) with 669
clock gates (1.2: 664).

Release 3.0 changes no RTL. The plan of 3.0 timed layout 2.1-1 at 10.17 ns
and found 1,433 data paths and two gate enables failing, spread over every
arithmetic unit by about the same amount, which synthesis for the new period
and the layout's repair closed without a faster adder or a moved register.
``eco/patch3.mk`` therefore applies no patch, and ``make proofs-3.0-modules``
finds no module of 3.0 that differs from 2.1. Synthesized with the 3.0
script, the RTL has 45,557 cells with 669 clock gates.
