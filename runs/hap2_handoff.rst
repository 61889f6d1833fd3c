Release 2.0: hand-off, spare cells and clock tree
==================================================

We handed off the 2.0 layout and repeated the spare and decap reports of
1.1 and a clock comparison with 1.2 on it. The layout was built by ``make
build/hap2/final.odb build/hap2/final.gds`` from the flow at 31aa14d
(``final.def`` sha256 210cb0de...), with setup +1.357 ns at ss and hold
+0.137 ns at ff in its own final report. The 1.x layouts were those of the
1.2 release build.

Hand-off
--------

``make -j2 handoff`` at 817a523 wrote every view from ``build/hap2/final.*``
into ``build/hap2/handoff`` in 7 min 47 s. All views read back, and the
timing views agree with flat timing, but the target fails at its last step,
because the abstract differs from the one of 1.2.

.. list-table:: Hand-off checks, 2.0 against 1.2 (``HANDOFF_RELEASE=1.2``, same commit)
   :header-rows: 1

   * - Check
     - Bound
     - 2.0
     - 1.2
   * - views against flat timing, 82 ports, setup ss / tt / ff
     - 20 ps
     - 13.6 / 4.4 / 3.0 ps
     - 12.9 / 4.2 / 3.1 ps
   * - views against flat timing, hold ss / tt / ff
     - 20 ps
     - 3.5 / 1.9 / 1.1 ps
     - 4.4 / 1.8 / 1.3 ps
   * - hand-off SDC read-back, setup gap ss / tt / ff, both modes
     - 5 ps
     - 0.53 / 0.30 / 0.76 ps
     - 1.13 / 1.05 / 0.48 ps
   * - worst port slack, setup at ss / hold at ff
     - 0
     - +2.904 / +0.158 ns
     - +3.274 / +0.145 ns
   * - abstract against the release before
     - equal
     - 83 of 94 signal pins moved, fails
     - equal to 1.1
   * - timing views, abstract against GDS, IHP reference folder
     - read back
     - pass
     - pass

The 1.2 hand-off gave the views of the 1.2 release build byte for byte
(abstract, constraints, timing views, netlist, typical SPEF). Only the GDS
differs, in the date of its header, because the GDS was streamed again.

Abstract
~~~~~~~~

The outline, the obstructions of met1 to met4 and the 125 met5 straps are
those of 1.2, but ``flow/compare_lef.py`` finds 83 signal pins at other
places::

    compare_lef: hap in build/hap2/handoff/work/hap_1_2.lef and build/hap2/handoff/hap.lef: 98 parts in both, 83 pins with other shapes, 0 other parts changed, 59 pins with other antenna figures
      mic1_data[6]             first shape (0.0, 837.95) -> (0.0, 1128.99), 291.04 um
      rcv_data[11]             first shape (2575.66, 908.67) -> (2575.66, 1133.07), 224.40 um

The microphone 1 pins moved 170 to 291 um north, the receiver pins 146 to
224 um, the microphone 0 pins 14 to 75 um and the ring, reset and scan pins
up to 23 um along their edges. Each pin stays on its edge.
The cause is the pin placement, which places every pin within its region
after global placement (``flow/pins.tcl``, sourced again by
``flow/place.tcl``), so a new placement gives new positions. Both files are
part of the 1.0 floorplan and placement keys. Keeping the pins of 1.2 needs
a placement step of 2.0's own that places each pin at its 1.2 position and
fixes it before global placement. Until then the chip cannot take 2.0
without moving its routes to the block, and the pin table of the
integration notes holds for 1.x only.

The antenna figures of 59 pins differ too. They follow the wiring inside
the block, so they change with any new layout, and the comparison accepts
that for 2.0 (``--antenna-may-change``). The chip's antenna check must then
read the 2.0 abstract.

Spare cells and decap
---------------------

``make spares-report-2.0`` at 88f964b (16 s) wrote
``build/hap2/reports/spares.txt`` and ``decap.txt``. The 1.1 figures come
from ``make eco-reports`` on the 1.1 layout of the 1.2 release build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - clusters (on ``ring_clk``)
     - 55 (1)
     - 55 (2)
   * - spare cells with ties, unused spare flip-flops
     - 880, 165
     - 880, 165
   * - register to nearest spare flip-flop, median / 95% / largest
     - 70.2 / 131.8 / 342.9 um
     - 70.5 / 129.3 / 422.5 um
   * - farthest register
     - ``u_in_buf.g_mic[1].cap_data_q[15]``
     - ``u_ring_node.out_sof``
   * - decap_12 / 8 / 6 / 4 / 3
     - 105,756 / 28,302 / 7,483 / 8,418 / 25,365
     - 106,057 / 28,380 / 7,533 / 8,475 / 25,315
   * - decap cells, capacitance, leakage at tt
     - 175,324, 7.249 nF, 0.568 uW
     - 175,760, 7.269 nF, 0.569 uW
   * - decap per 20 um bin: block, clock gates, canceller lanes
     - 1,014, 529, 631 fF
     - 1,017, 568, 637 fF

The report now also gives, for each cluster, the nearest leaf of the free
branch of ``clk_core`` with its mean arrival and largest slew over its clock
pins at ss and tt (OpenSTA, nominal delay, ``final_slow.spef`` and a
typical extraction at the nominal rules). A leaf is flagged when it arrives
more than 0.2 ns before the mean of the ``clk_core`` registers (3.769 ns at
ss, 2.050 ns at tt) or has more than 120 ps slew at tt.

Of the 48 free leaves of 2.0, 28 feed clock gates, and every one of them is
flagged, because the tree sets a gate's clock pin ahead of the registers
below it. The two fastest (``clknet_leaf_0`` and ``clknet_leaf_1``, 1.2 and
1.5 ns at ss) also feed buffers of the trunk. The other 20 feed registers,
and 18 of those are neither early nor slow. For 37 of the 55 clusters the
nearest free leaf is flagged (00 to 03, 06 to 08, 10 to 17, 20 to 22, 24 to
27, 30, 32 to 34, 36 to 38, 40, 41, 44 to 46, 49, 52 and 53). A suitable leaf
lies a median 198 um from a cluster and up to 588 um (cluster 29), so a
spare flip-flop that replaces a free register would need a long clock wire
or its own buffer. The same report run by hand on ``eco12.def`` flags 39
clusters of 1.2, with 23 suitable leaves of 58 at a median 157 um and up to
526 um. Cluster 21 of 1.2, which holds the receiver clip flag, has
``clknet_leaf_22`` 0.36 ns early at ss, the early clock that the 1.2
release record traced.

Clock tree
----------

``make clock-figures-2.0`` at f2ca9b4 (2 min 52 s, with the typical
extractions) times each layout in one OpenSTA session per corner at
nominal delay, and the shift hold with ``constraints/hap_shift.sdc`` at ff
with its derates. Arrivals are in ns, as mean, minimum and maximum.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0
   * - ``clk_core`` registers at ss
     - 3.765, 3.408, 3.919
     - 3.769, 3.566, 3.944
   * - at tt
     - 2.048, 1.877, 2.111
     - 2.050, 1.940, 2.149
   * - at ff
     - 1.360, 1.251, 1.404
     - 1.362, 1.283, 1.427
   * - 58 port registers at ss
     - 3.720, 3.667, 3.855
     - 3.713, 3.636, 3.783
   * - 14 scan chain ends at ss
     - 3.774, 3.713, 3.913
     - 3.751, 3.686, 3.848
   * - skew (maximum less minimum) at ss / tt / ff
     - 0.512 / 0.233 / 0.153
     - 0.378 / 0.209 / 0.144
   * - clock buffers on the free side, clkbuf_4 / 8 / 16
     - 60 / 35 / 33 (128)
     - 38 / 29 / 26 (93)
   * - clock buffers below gates, clkbuf_4 / 8 / 16
     - 124 / 279 / 646 (1,049)
     - 199 / 225 / 437 (861)
   * - clock gates, on the free branch and below a gate
     - 136, 528
     - 136, 528
   * - scan hops between the free branch and a gated one
     - 104
     - 86
   * - shift hold at ff, worst of those hops / worst hop
     - +0.111 / +0.111
     - +0.137 / +0.137

The earliest register of 1.2 is the clip flag (``spare_c21_sdfrtp``, 3.408
ns), and its hop into ``u_fbank.acc1[12]`` has the worst shift hold of 1.2.
In 2.0 the flag is an ordinary register of the synthesized netlist, and the
worst hop runs from ``u_mem_fbst.req_d1`` to ``u_mem_fbst.wdata_q[25]``
(+0.137 ns).

Not run
-------

The sign-off command's DRC and LVS were not run on the hand-off GDS of 2.0.
The free-leaf section was not run on the 1.1 layout, whose clusters and tree
1.2 keeps.

Hand-off of layout 2.0-3
------------------------

The run above decided the fix: the 2.0 flow now fixes every signal pin at
its 1.2 shape before placement, from a pin table that
``flow/pin_table.py`` takes from the 1.2 layout (``make pin-table-2.0``),
and places the 55 spare clusters of 1.1 on the 52 busiest tiles and the
three units. The spare and clock figures of that layout, 2.0-3, are in
the trials record; the figures above are of 2.0-1.

``make -j2 handoff`` on 2.0-3 passed in about 8 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - 2.0-3
   * - views against flat timing, 82 ports, setup ss / tt / ff
     - 20 ps
     - 12.4 / 3.8 / 2.8 ps
   * - views against flat timing, hold ss / tt / ff
     - 20 ps
     - 3.5 / 1.5 / 1.2 ps
   * - hand-off SDC read-back, setup / hold gap, worst corner
     - 5 ps
     - 1.57 / 1.42 ps (tt)
   * - abstract against 1.2
     - equal but for antenna figures
     - 0 pins with other shapes, 0 other parts changed, 62 pins with other
       antenna figures
   * - timing views, abstract against GDS, IHP reference folder
     - read back
     - pass

The antenna figures follow the wiring from each pin to its buffer inside
the block, which a new layout draws again; the chip's antenna check must
read the 2.0 abstract.
