First placements
================

We ran ``make check-floorplan picture`` on the first three synthesized
netlists of the full RTL, with 8 threads. Each run takes about 20 s from
netlist to detailed placement. All three meet setup and hold at placement
with ideal clocks, and all three pass the floorplan check and the early
sign-off run. The third netlist was synthesized with a 10% late derate and
is the one that the layout now starts from.

Floorplan
---------

The core is sized from the synthesized netlist at 45% and 1.5:1, so it
follows the netlist. From the second netlist on, the band chain shares its
multipliers and the block is the size the specification plans for.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
     - place-3
   * - synthesized cells
     - 56,389 (12,266 registers)
     - 40,360 (10,299 registers)
     - 41,069 (10,299 registers)
   * - synthesized cell area (um2)
     - 629,108
     - 446,915
     - 449,759
   * - die (um)
     - 2,690.08 x 1,797.92
     - 2,574.16 x 1,721.76
     - 2,576.00 x 1,721.76
   * - core (um)
     - 2,679.96 x 1,787.04
     - 2,564.04 x 1,710.88
     - 2,565.88 x 1,710.88
   * - channels and outer gaps (um)
     - 151.80
     - 128.80
     - 129.26
   * - north strip, south strip (um)
     - 18.38, 18.76
     - 18.12, 18.76
     - 18.12, 18.76
   * - utilization at start, after scan, placed
     - 45.0%, 46.6%, 48.0%
     - 45.0%, 46.4%, 47.6%
     - 45.0%, 46.5%, 47.6%

Macro outlines of place-3, in um. Every top edge lies 0.8 um above a
multiple of 6.9 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left
     - Upper right
   * - COEF
     - R0
     - (134.32, 1300.70)
     - (614.10, 1698.20)
   * - TAPS_A
     - R0
     - (743.36, 1300.70)
     - (1223.14, 1698.20)
   * - TAPS_B
     - R0
     - (1352.40, 1300.70)
     - (1832.18, 1698.20)
   * - CURVE
     - R0
     - (1961.44, 1300.70)
     - (2441.22, 1698.20)
   * - FBST
     - MX
     - (134.32, 24.20)
     - (614.10, 421.70)
   * - DLY_A
     - MX
     - (743.36, 24.20)
     - (1223.14, 421.70)
   * - DLY_B
     - MX
     - (1352.40, 24.20)
     - (1832.18, 421.70)
   * - BAND
     - MX
     - (1961.44, 24.20)
     - (2441.22, 421.70)

Fences missed read registers
----------------------------

The first fences took the registers on the nets of each macro's port-0
pins, across at most one buffer. On place-1 they held 74 registers at six
macros but only 66, 56 and 50 at BAND, TAPS_A and TAPS_B, because synthesis
had built the read register's load enable as a pair of NAND gates between
``dout0`` and the register. We now fence every cell named under the
macro's wrapper (``u_mem_band.`` beside ``u_mem_band.u_macro``), which gives
79 at each macro: 74 port and read registers, the gate's enable pipeline
(``req_d1``, ``req_d2``, ``read_q``, ``load_q``) and the clock gate.

Rails above the south row
-------------------------

place-3 warned that four met1 rails over each south macro had no via up for
their whole 480 um::

    [WARNING PDN-0257] Rails beside macro u_mem_fbst.u_macro have no via up
    over two pitches of the straps: VPWR (114.4200, 426.8000) -
    (628.4800, 427.2800) on met1 (4 in all).

The south row's macro grid had the strip as its halo on the bottom side,
to keep met4 straps out of the strip. The grid turns the halo with the
mirrored macro, so it cut the core straps over the rows above the row
instead, and they ended at 434.96 um (VGND) and 437.68 um (VPWR), 13 to
16 um above the macros. Those rows hold the fenced port registers. place-4
gives the south grid no halo. The straps now reach 424.08 um and 426.80 um,
the first rails above the macros, the warning is gone, and the south strip
still has no met4 strap. The north row keeps its halo, which is not turned
in R0. Setup at placement moved from +1.084 to +1.121 ns with the new grid.

Timing
------

The worst setup path of place-2 is inside the band chain's shared
multiplier, and that of place-3 in a canceller lane::

    Startpoint: u_chain.pp1_high[0]$_DFF_P_
    Endpoint: u_chain.pr1[33]$_DFF_P_
                                       11.175   data arrival time
                                       11.942   data required time
                                        0.767   slack (MET)

    Startpoint: u_chain.u_fbc.g_lane[0].u_lane.slot_cycle[4]$_DFFE_PP0P_
    Endpoint: u_chain.u_fbc.g_lane[0].u_lane.s1_1_high[23]$_DFF_P_
                                       10.851   data arrival time
                                       11.935   data required time
                                        1.084   slack (MET)

The half-cycle read path from the falling edge at the macro to its fenced
read register has 4.45 ns of slack at BAND on place-2 and 4.32 ns on
place-3. The path of place-2::

       6.410    6.410   clock clk_core (fall edge)
       0.448    6.858 v u_mem_band.u_macro/dout0[28]
       0.371    7.229 v rebuffer8727/X (sky130_fd_sc_hd__buf_2)
                7.235   data arrival time
               11.684   data required time
                4.449   slack (MET)

The reports of place-2 and place-3 list no slew, capacitance or fanout
violation. On
place-1 it listed two slew violations (1.00 ns on a 0.75 ns limit) on a
reset buffer chain and 0.03 pF on one SRAM output, both gone with the second
netlist.

Trials not taken
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS at placement (ns)
     - WNS at global route (ns)
     - Overflow
     - Wire length (um)
   * - place-1
     - +0.597
     - +0.36
     - 6 edges
     - 4,804,542
   * - place-1, soft blockages over all six channels
     - +0.009
     - -0.31
     - 2 edges
     -
   * - place-2
     - +0.767
     - +0.56
     - 0
     - 3,381,171
   * - place-2, placement density 0.35
     - +0.772
     - +0.59
     - 1 edge
     - 4,006,826
   * - place-3
     - +1.084
     - +0.78
     - 2 edges
     - 3,406,975
   * - place-4
     - +1.121
     - +0.85
     - 2 edges
     - 3,422,705

The tightest global-route tile of place-1 lay at the mouth of the channel
between TAPS_B and CURVE. Soft blockages over the channels kept cells out of
them and cut the overflow, but cost 0.6 ns of setup. place-2 and place-3
route globally with no more than two overflowing edges, so the channels
stay open. A lower placement
density spread the cells over the middle band but added 18% of wire for no
slack, so the density stays at 0.5.

Not checked
-----------

* No clock tree, routing, extraction or hold repair was run, so every
  figure above has ideal clocks and estimated wires.
* The chains are not stitched. Every flip-flop is a scan flip-flop with its
  enable on ``scan_en`` and its scan input on its own output.
* The flow times the functional constraints only. Shift mode was not timed.
* IR drop and the grid's current density were not analyzed. The grid passed
  the connectivity check on both supplies in every run.
* The placed netlists of place-2, place-3 and place-4 were proved equal to
  their RTL with scan held off. That of place-1 was not proved.
