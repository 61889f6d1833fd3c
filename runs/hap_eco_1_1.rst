ECO 1.1: spare cells and decap
==============================

The routed 1.0 layout (route-4, ``final.odb``, ``final.def`` sha256
b7657959...) had no spare cells and only fill in its whitespace. The 1.1
ECO adds 55 spare clusters and fills the whitespace with decap, as a
scripted stage on that database (``make eco``, ``flow/eco.tcl``). The RTL,
the 1.0 scripts and the 1.0 database stay as they were, and ``make final``
still rebuilds route-4 exactly. The stage takes 20 s on eight threads.

The stage removes the fill, locks every 1.0 cell, and creates each cluster
at its site with its inputs on the cluster's tie cell. Legalization moves
only the new cells, with a free site on each side of the tie cells, and
gives the 1.0 cells their own status back. The logic spares and the ties
get ``dont_touch``. The router then routes the 55 tie nets among the
existing wires, and the whitespace is filled, widest cell first, with
``decap_12`` down to ``decap_3`` and ``fill_2`` and ``fill_1`` where no
decap fits. It writes ``eco.odb``, ``eco.def``, ``eco.v``,
``eco_slow.spef``, ``eco_fast.spef``, ``eco.gds`` and
``doc/hap_layout_1_1.png``.

.. image:: ../doc/hap_layout_1_1.png
   :width: 600
   :alt: The 1.1 layout

Cells added
-----------

Each cluster holds 15 spares and one tie cell. Sign-off's frozen table
against ``final.def`` counts them, and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - A cluster
     - Added
   * - ``sdfrtp_1``
     - register bit with asynchronous reset
     - 1
     - 55
   * - ``sdfxtp_1``
     - register bit without reset
     - 2
     - 110
   * - ``mux2_1``
     - datapath or register field select
     - 1
     - 55
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - enable or qualifier
     - 1 each
     - 220
   * - ``xor2_1``, ``xnor2_1``
     - compare, conditional inversion
     - 1 each
     - 110
   * - ``a21oi_1``, ``o21ai_1``
     - and-or-invert, or-and-invert
     - 1 each
     - 110
   * - ``inv_1``
     - inversion
     - 2
     - 110
   * - ``buf_2``
     - buffer for a longer patch wire
     - 1
     - 55
   * - ``conb_1``
     - tie for the cluster's inputs
     - 1
     - 55
   * - total
     -
     - 16
     - 880

The set is 2.1% of the 41,037 synthesized cells. Nine of ten registers of
the block are scan flip-flops without reset, so each cluster has two of
those and one with reset. The 43 flip-flops with asynchronous set
(``sdfstp``) and the 122 with enable (``sedfxtp``) are served by a plain
flip-flop with a spare mux or gate. The 288,042 fill cells of 1.0 gave way
to 175,324 decap cells and 23,319 fill cells (``fill_1`` 15,654, ``fill_2``
7,665).

Cluster sites
~~~~~~~~~~~~~

The core is divided into 14 by 9 tiles of 183 x 190 um, and each tile with
20 or more registers gets a cluster at the centre of its registers (52
clusters). The register block, the ring node and the frame sequencer get one
more each, at the centre of their own registers. Legalization moved no new
cell further than 25.7 um. The spares join no fence, so the SRAM port and
read registers get their spares at the fences' edges.

The table of ``make eco-reports`` gives each cluster's nearest clock leaf.
Fifty-four clusters lie among ``clk_core`` registers, and the one by the
ring node (cluster 53) among ``ring_clk`` registers, with
``clknet_leaf_4_ring_clk`` 10.7 um from its centre. The nearest leaf lies
behind a clock gate at 51 of the 55 clusters. From every register to the
nearest spare flip-flop::

    registers 10299, unused spare flip-flops 165
    distance to the nearest spare flip-flop: median 70.2 um, 95% 131.8 um, 99% 157.2 um, largest 342.9 um
    342.9        u_in_buf.g_mic[1].cap_data_q[15]$_DFFE_PP_

The 16 microphone 1 capture registers sit in a tile with only 16 registers,
below the threshold, and are 324 to 343 um from a spare flip-flop. A trial
of the stage with a threshold of 8 registers gave 58 clusters and a largest
distance of 177.7 um; it was not signed off, and 1.1 keeps 55 clusters.

Example
~~~~~~~

``flow/nearest_spares.py`` lists, for an instance or a point, the nearest
unused spare of each type and the clock leaf nearest to each spare
flip-flop. ``make eco-reports`` runs it on three registers of different
units. An excerpt of its output for the ring node::

    instance u_ring_node.data_q[5]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxtp_1) at (1075.25, 1138.32)
    clock: ring_clk (pin CLK, net clknet_leaf_2_ring_clk)

    spare type                 nearest unused      distance um  centre um
    sky130_fd_sc_hd__a21oi_1   spare_c53_a21oi     52.97        (1117.34, 1127.44)
    sky130_fd_sc_hd__mux2_1    spare_c53_mux2      66.46        (1125.39, 1122.00)
    sky130_fd_sc_hd__sdfrtp_1  spare_c53_sdfrtp    77.58        (1141.95, 1127.44)
    sky130_fd_sc_hd__sdfxtp_1  spare_c53_sdfxtp_0  67.00        (1131.37, 1127.44)

    flip-flop spare     clock leaf net          driver                  distance um  root      gated by
    spare_c53_sdfrtp    clknet_leaf_4_ring_clk  clkbuf_leaf_4_ring_clk  4.93         ring_clk  -
    spare_c53_sdfxtp_0  clknet_0__00534_        clkbuf_0__00534_        5.61         clk_core  clockgate$_12
    warning: nearest leaf to spare_c53_sdfxtp_0 is on clk_core but the instance is on ring_clk, nearest ring_clk leaf clknet_leaf_4_ring_clk (clkbuf_leaf_4_ring_clk) at 12.75 um

The script exits with an error on an unknown instance, a point outside the
die, a layout without spares (the 1.0 DEF:
``no spare cells (spare_cNN_*) in the DEF``), an unreadable DEF, a LEF that
lacks a master, and a spare type with no unused instance.

Decap
-----

Each decap cell is a pair of transistors with gate on one rail and source,
drain and body on the other. We take the gate area from the kit's cell
netlist and the oxide from its transistor models (``toxe`` 4.148 nm for
``nfet_01v8``, 4.23 nm for ``pfet_01v8_hvt``, ``epsrox`` 3.9), which give
8.325 and 8.163 fF/um2. For ``decap_12``, with W = 0.87 um (p) and 0.55 um
(n) and L = 4.73 um, that is 0.87 x 4.73 x 8.163 + 0.55 x 4.73 x 8.325 =
55.25 fF. ``make eco-reports`` (``flow/decap_report.py``) gives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Gate area (um2)
     - Each (fF)
     - Total (nF)
   * - ``decap_12``
     - 105,756
     - 6.717
     - 55.25
     - 5.843
   * - ``decap_8``
     - 28,302
     - 4.104
     - 33.76
     - 0.955
   * - ``decap_6``
     - 7,483
     - 2.797
     - 23.01
     - 0.172
   * - ``decap_4``
     - 8,418
     - 1.491
     - 12.26
     - 0.103
   * - ``decap_3``
     - 25,365
     - 0.838
     - 6.89
     - 0.175
   * - total
     - 175,324
     -
     -
     - 7.249

This is the oxide capacitance alone, with no overlap, junction or voltage
dependence. In the busy window of the sign-off power run the standard cells
draw 71.00 - 44.69 = 26.31 mW (the SRAMs' share is an estimate), so one
12.82 ns cycle takes 26.31 mW x 12.82 ns / 1.80 V = 187 pC. The decap holds
7.249 nF x 1.80 V = 13.0 nC, about 70 cycles' worth, and if it alone gave
one cycle's charge the rail would fall by 187 pC / 7.249 nF = 26 mV (1.4%).

The decap lies where the whitespace is. Counted in 20 um bins, a bin that
holds any decap has 1,014 fF on average. Bins with a clock gate have 529 fF,
those of the canceller lanes 631 fF, the SRAM interfaces 902 fF and the
spare clusters 475 fF. The clock gates and the lanes sit in the densest
logic, so they get about half of the average. More decap there would need
whitespace kept at placement, which a fix on a frozen placement cannot give.

The typical Liberty view gives every decap cell 0.00324 nW of leakage,
whatever its size, so the 175,324 cells leak 0.568 uW, against 76.9 uW for
the whole block.

Antenna diodes
~~~~~~~~~~~~~~

The decap leaves no room for diodes. A metal-only fix repairs an antenna
miss by a jumper, moving the long part of the net's lower-layer wire up a
layer so that the gate sees a shorter run of lower metal, which the router
does without new cells. A diode in place of a decap or fill cell is a
base-layer change.

Placement and wires
~~~~~~~~~~~~~~~~~~~

The decap's obstructions are li1 and the mcon under its rails, where no
signal wire runs, so it was placed after routing. After the fill the stage
found no placement fault and no marker in the router's check::

    check_placement -verbose                  (no fault)
    drt::check_drc -output_file reports/eco_drc.rpt   (empty)
    check_antennas: Found 0 net violations, Found 0 pin violations

Sign-off
--------

``signoff run signoff/hap_eco.toml --record`` on the 1.1 layout of d7acc18
passed every check in 66 minutes, and its figures are in
``runs/signoff.csv``. Lines of its output::

    PASS  placement    4 of 4 items passed, 578 s
    PASS  frozen       8 of 8 items passed, 753 s
            note: logic: frozen.except allows 165 changes
            note: clock_tree: frozen.except allows 165 changes
    PASS  routing      6 of 6 items passed, 1237 s
    PASS  power        4 of 4 items passed, 3213 s
    PASS  ir           2 of 2 items passed, 3429 s
    PASS  drc          3 of 3 items passed, 3947 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table keeps ports, logic, clock tree, placement, pins, pin order
and outline. Its figures: 880 cells added, none removed, resized or moved,
and 378 nets rerouted. Of those, 55 are the new tie nets and 323 are
neighbours whose wires the router moved to make way. The 165 spare
flip-flops are the only cells that ``except`` lets through, because logic
and clock tree count a new register as a change. The project checks passed
on the 1.1 layout (``make project-checks CHECK_STAGE=eco``), and the proof of
``eco.v`` against the RTL passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run, b0301ba)
     - 1.1 (run of d7acc18)
   * - setup slack, func, ss
     - +1.362 ns
     - +1.360 ns
   * - hold slack, ff and ss
     - +0.135 ns, +0.553 ns
     - +0.135 ns, +0.552 ns
   * - setup slack, shift, ss
     - +11.173 ns
     - +11.173 ns
   * - power, of which SRAMs (estimate)
     - 71.0 mW, 44.7 mW
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.7 mV)
     - 0.21% (3.7 mV)
   * - idle power against busy (project check)
     - 2.981 against 27.600 mW, 10.8%
     - 2.992 against 27.720 mW, 10.8%
   * - placed cells, cell area
     - 52,598, 609,736 um2
     - 53,478, 618,476 um2
   * - utilization (cells, taps and macros)
     - 49.7%
     - 49.9%
   * - wire length, vias
     - 2,696,640 um, 448,377
     - 2,701,048 um, 451,345
   * - router and DRC markers
     - 0, 0
     - 0, 0

Failed or unchecked
-------------------

* The first tries of the stage stopped twice. The placement check with the
  tie padding set failed (DPL-0033) on 26 antenna diodes of 1.0 that abut
  1.0 tie cells, where the kit's rule is met; the check now runs without the
  padding. Decap given alone to the filler left gaps of one site
  (DPL-0002); decap and fill now go in one call. An 8 by 6 grid gave only 29
  clusters, and the grid became 14 by 9.
* The farthest registers are 343 um from a spare flip-flop (above).
* The clock gates and canceller lanes have about half of the average decap.
* The decap figure is oxide capacitance only, and no dynamic drop was
  computed. Sign-off's drop is static.
* The spares were never used in a trial fix. The script's clock tracing and
  distances were not compared with OpenROAD's own.
* The folder of the recorded run was emptied by a second start of the same
  configuration, which was stopped at once. The figures above were read from
  its report before that, and its printed output is kept.
