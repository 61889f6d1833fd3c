First routed layouts
====================

We ran ``make final check-floorplan`` three times on the netlist of 9f012e3,
with 8 threads. Each run goes from the synthesized netlist to the GDS and
the picture in about a minute. All three meet setup and hold on extracted
wires, and the router leaves no violation. The first two runs were each
sent back by one item of sign-off, and route-3 is the layout that sign-off
now reads.

Scan chains
-----------

The chains are stitched by location after the timed global placement. Each
clock's flip-flops are taken along a serpentine through 40 um columns and
cut into equal runs, and the chain report (``reports/scan_chains.tsv``)
lists each flip-flop by chain and position with its clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 6
     - ``clk_core``, gated branches included
     - 1,450
   * - 7
     - ``ring_clk``
     - 149

The six synchronizer first stages sit inside chains 3 and 7, and no chain
ends on one. ``scan_en`` reaches the 10,963 scan and clock-gate test enables
through a tree of 970 buffers and inverters, with at most 28 loads a net.

The floorplan check now traces every chain from ``scan_in`` to ``scan_out``
in the placed DEF, with the clock of each flip-flop. It failed
as it should on the unstitched global placement (all eight chains empty),
and on a copy of the placed DEF in which chain 3 ended on a renamed first
stage and one ring flip-flop lost its clock::

    FAIL  chain 3 ends on u_chain.u_bf.stage1_q$_DFFE_PP_, not a synchronizer's first stage
    FAIL  chain 7 clocked by None, ring_clk, target ring_clk

The final netlists of route-1 and route-3, chains included, were proved
equal to the RTL with ``scan_en`` held at 0 (``make equiv``, exit 0), as
was the first stitched placement, on the netlist before 9f012e3.

Clock tree
----------

The layout times the functional constraints with ``scan_en`` and
``test_mode`` free and no path from either, so that the chains get hold
repair as well. The tree is built with a skew bound of 0.25 ns, and the
constraints are read again once it stands, so that the port budgets count
from the registers' mean arrival. Hold is repaired to 0.15 ns at the fast
corner. Latency and skew of route-3 at the register clock pins, from the
final extracted layout (early to late, with the 5% derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency (ns)
     - Spread (ns)
   * - ``clk_core``
     - ss, max RC
     - 3.241 to 4.033
     - 0.792
   * - ``clk_core``
     - ff, min RC
     - 1.172 to 1.429
     - 0.257
   * - ``ring_clk``
     - ss, max RC
     - 1.071 to 1.195
     - 0.124
   * - ``ring_clk``
     - ff, min RC
     - 0.409 to 0.458
     - 0.049

The eight SRAM clock pins lie at 3.35 to 3.93 ns at ss and 1.19 to 1.38 ns
at ff, inside the registers' spread. The unit gates sit near the root, so
their enables lose about 3.2 ns at ss to the tree. The enables of the
sequencer still meet setup with that.

Stages of route-3
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
   * - placement, ideal clocks
     - +1.047
     - +0.274
     - 49,944
     - 566,125
   * - clock tree, before repair
     - +0.739
     - -0.175
     - 51,160
     - 589,318
   * - clock tree, repaired
     - +0.764
     - +0.147
     - 51,538
     - 590,456
   * - global route, before repair
     - +0.569
     - +0.099
     - 51,538
     - 590,456
   * - global route, repaired, antenna diodes
     - +0.540
     - +0.147
     - 52,524
     - 593,569
   * - final, extracted
     - +0.296
     - +0.118
     - 52,718
     - 594,072

Setup is the worst over both corners and is set at ss, hold at ff. Global
routing uses 0.6, 0.45, 0.2 and 0.15 of met1 to met4 for pin access and
leaves 1,673 gcell edges over that adjusted capacity but none over the real
one. The detailed router reached no violation on its sixth pass (1,366, 470,
147, 44, 9, then 0) and kept it. Antenna repair added 727 diodes at global route,
and the router's own cure 99 more and 2 repeaters, after which
``check_antennas`` finds nothing.

route-1: a port without a buffer
--------------------------------

Sign-off's timing group on route-1 passed setup (+0.553 ns) and hold
(+0.117 ns) but failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: mic0_valid

The other inputs go straight to their capture registers. route-2 buffers
every input and output at its pin before the repair at placement (53 input
and 36 output buffers), and the item passes.

route-2: slew on extracted wires and a load gate
------------------------------------------------

route-2 met timing but the extracted wires broke the 0.75 ns slew limit on
one net of a carry chain, which the global-route estimate had passed::

    _43290_/CIN                             0.75    0.79   -0.04 (VIOLATED)

Antenna repair had also put in a load gate whose output is left open. route-3
repairs slew and load at global route with 10% of each limit in hand and
cures antennas with diodes alone. Its final report lists no slew,
capacitance or fanout violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
   * - setup WNS, final (ns)
     - +0.319
     - +0.370
     - +0.296
   * - hold WNS, final (ns)
     - +0.118
     - +0.118
     - +0.118
   * - electrical violations, final
     - 0 (sign-off: mic0_valid)
     - 2
     - 0
   * - antenna repair at global route
     - 26 diodes, 11 repeaters, 1 load gate
     - 22 diodes, 9 repeaters, 1 load gate
     - 727 diodes
   * - cells
     - 51,977
     - 52,061
     - 52,718

Sign-off on route-3
-------------------

We ran sign-off's timing, layout (without power and IR), decks and two
logic checks on route-3. Every item passed but the pending rows of the
checks that the routed layout now meets, which sign-off asks to remove::

    FAIL  drc          3 of 4 items passed, 1407 s
            fail pending/*: nothing fails under the pending row hap:drc: remove the row
    figures: die_area_um2=4.436e+06 core_area_um2=4.3907e+06 cell_area_um2=5.9407e+05
    wire_length_um=2.7043e+06 period_ns=12.82 setup_slack_ns=0.57209 hold_slack_ns=0.11442

The same holds for equiv, structure, placement, macros, grid, routing,
antenna, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions. Worst slack by mode and corner, from its
reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss (ns)
     - Hold at ss (ns)
     - Hold at ff (ns)
   * - func
     - +0.572
     - +0.512
     - +0.114
   * - shift
     - +11.187
     - +0.558
     - +0.114

The antenna check left out the SRAM inputs, since the configuration still
names the kit's LEF, which has no gate area.

A second run took crossings, power and IR. Crossings passed, and so did the
rule that no chain ends on a synchronizer's first stage. On the workload the
block draws 70.2 mW, 44.7 mW of it in the SRAMs by their typical Liberty,
so the figure is an estimate. The static drop is 0.21% on VGND and 0.20% on
VPWR, both at DLY_B, fed over the met5 pins at the west and east edges.

Not checked
-----------

* Shift mode was not timed by the flow. Its chain hops get hold repair
  through the free ``scan_en``, but only sign-off times that mode.
* The flow extracts with the PDK's maximum and minimum rules for the two
  corners. Typical was not timed.
* No scan shift simulation was run on the stitched netlist.
* The gate-level simulations and the RTL check of sign-off were not run on
  route-3.
