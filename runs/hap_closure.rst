Closure review of route-4
=========================

We went through the timing output of the sign-off run that ``make signoff``
made from a clean checkout of 8cbac31, on the final layout of route-4
(``final.def`` sha256 b7657959...), to put its worst paths on record, to
explain why the flow's own final report is more pessimistic, and to record
the clock tree. One change to the tree was tried at the clock-tree stage
and dropped, so route-4 stays the layout of record.

Worst paths
-----------

The first record of the whole sign-off run quoted the reset recovery group,
which heads the setup report. The worst setup and hold paths of each mode
are these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check, corner
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func
     - setup, ss
     - +1.362
     - ``u_chain.u_fbc.g_lane[1].u_lane.m1_ir_low[8]``
     - ``...g_lane[1].u_lane.m2_ir[31]``, D
   * - func
     - hold, ff
     - +0.135
     - ``u_regs.mu_b[3]``
     - ``u_chain.u_bf.step_e[1]``, SCD (chain hop)
   * - func
     - hold, ss
     - +0.553
     - ``u_chain.u_fbc.g_lane[1].u_lane.tap_buffer[8][1]``
     - ``u_mem_curve.web_q``, SCD (chain hop)
   * - shift
     - setup, ss
     - +11.173
     - ``u_ring_node.held_wdata[23]``
     - ``u_regs.cmd_wdata_q[23]`` (crossing bound)
   * - shift
     - setup, ss, ``clk_core`` group
     - +23.155
     - ``u_mem_band.u_macro``
     - ``u_mem_band.rdata[21]``
   * - shift
     - hold, ff and ss
     - +0.135, +0.553
     - as in func
     - as in func

The worst functional path is the second stage of a canceller lane's
multiplier, 25 cells with a carry chain of 11 full adders::

    Startpoint: u_chain.u_fbc.g_lane[1].u_lane.m1_ir_low[8]$_DFF_P_
    Endpoint: u_chain.u_fbc.g_lane[1].u_lane.m2_ir[31]$_DFF_P_
       0.3378    1.5468 ^ u_cg_chain.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       0.0005    4.0088 ^ u_chain.u_fbc.g_lane[1].u_lane.m1_ir_low[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
       0.6952    4.7040 v u_chain.u_fbc.g_lane[1].u_lane.m1_ir_low[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
       ...
       0.0001   14.4399 v u_chain.u_fbc.g_lane[1].u_lane.m2_ir[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
       0.0006   16.4566 ^ u_chain.u_fbc.g_lane[1].u_lane.m2_ir[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      -0.4000   16.0566   clock uncertainty
       0.1874   16.2440   clock reconvergence pessimism
      -0.4418   15.8022   library setup time
                 1.3622   slack (MET)

Both worst hold paths are scan chain hops from a register under one gate to
a register under another, with no cell between them::

    Startpoint: u_regs.mu_b[3]$_DFFE_PP0P_
    Endpoint: u_chain.u_bf.step_e[1]$_DFFE_PP_
       0.0003    1.3530 ^ u_regs.mu_b[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
       0.2183    1.5713 ^ u_regs.mu_b[3]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
       0.0003    1.5716 ^ u_chain.u_bf.step_e[1]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
       0.0015    1.4814 ^ u_chain.u_bf.step_e[1]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
       0.0500    1.5314   clock uncertainty
      -0.0314    1.5000   clock reconvergence pessimism
      -0.0635    1.4365   library hold time
                 0.1351   slack (MET)

In shift mode the worst setup path is a word of the ring window held across
the clock crossing, against its 12.8 ns bound. Sign-off times the same hold
checks in both modes, since the scan flip-flops' data and scan inputs are
both checked whatever the scan enable holds, so shift reports the same hold
paths and slacks as func.

SRAM read paths
---------------

Sign-off's reports list the five worst paths of each group, and at ss none
of them runs through an SRAM. We timed the read data of the eight macros
ourselves in OpenROAD on sign-off's own database of route-4, with the SPEF
that sign-off extracted for each corner and the effective SDC that it wrote
for func at that corner, under its analysis settings (on-chip variation,
recovery and gating checks). This session gave sign-off's worst setup and
hold exactly (+1.3622 ns and +0.5528 ns at ss), and every SRAM slack below
equals the endpoint slack in sign-off's own table to 1 ps. The read data
leaves the macro after the falling edge, so setup has half a cycle and hold
the other half. The macro's typical-only view is derated by 10%, so these
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup at ss (ns)
     - Worst bit
     - Hold at ff (ns)
   * - COEF
     - +4.738
     - ``rdata[1]``
     - +6.711
   * - TAPS_A
     - +4.654
     - ``rdata[0]``
     - +6.716
   * - TAPS_B
     - +4.695
     - ``rdata[5]``
     - +6.724
   * - CURVE
     - +4.598
     - ``rdata[22]``
     - +6.818
   * - FBST
     - +4.742
     - ``rdata[0]``
     - +6.700
   * - DLY_A
     - +4.655
     - ``rdata[1]``
     - +6.707
   * - DLY_B
     - +4.854
     - ``rdata[11]``
     - +6.674
   * - BAND
     - +4.565
     - ``rdata[21]``
     - +6.836

BAND, the farthest macro from the clock pin, is still the tightest, as in
the plan's estimate of 4.32 ns with ideal clocks::

    Startpoint: u_mem_band.u_macro (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_mem_band.rdata[21]$_DFFE_PP0P_
       6.410    6.410   clock clk_core (fall edge)
       0.374    9.698 v u_mem_band.u_cg.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       0.001   10.357 v u_mem_band.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
       0.436   10.793 v u_mem_band.u_macro/dout0[21] (sky130_sram_1kbyte_1rw1r_32x256_8)
       0.371   11.164 v rebuffer8965/X (sky130_fd_sc_hd__buf_2)
       0.004   11.168 v u_mem_band.rdata[21]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
       0.384   15.933 ^ u_mem_band.u_cg.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       0.332   16.264 ^ clockgate$_137/GCLK (sky130_fd_sc_hd__sdlclkp_1)
       0.002   16.534 ^ u_mem_band.rdata[21]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      -0.400   16.134   clock uncertainty
       0.313   16.447   clock reconvergence pessimism
      -0.715   15.733   library setup time
                4.565   slack (MET)

Flow against sign-off
---------------------

The flow's final report gives +1.191 ns of setup at ss and +0.128 ns of hold
at ff, against sign-off's +1.362 ns and +0.135 ns. Its worst path is another
one of the same lanes, ``g_lane[0].u_lane.power_new[0]`` to
``power_delta[27]``, at +1.191 ns, which sign-off has at +1.462 ns. The
multiplier path above is +1.208 ns in the flow.

To split the gap, we timed sign-off's database in OpenROAD at one corner
with either SPEF and either set of constraints. The flow's constraints are
``hap_func.sdc`` with ``scan_en`` and ``test_mode`` left free and false
paths from both, as the layout reads them.

.. list-table::
   :header-rows: 1

   * - Wires
     - Constraints
     - Setup at ss (ns)
     - Hold at ss (ns)
     - Hold at ff (ns)
   * - flow's extraction
     - flow's
     - +1.192
     - +0.572
     - +0.128
   * - flow's extraction
     - sign-off's effective SDC
     - +1.192
     - +0.572
     - +0.128
   * - sign-off's extraction
     - flow's
     - +1.362
     - +0.553
     - +0.135
   * - sign-off's extraction
     - sign-off's effective SDC
     - +1.362
     - +0.553
     - +0.135

The whole gap is in the extraction. The router's own extraction, with the
same rules file, reads 536.2 pF of wire capacitance at the slow corner
against sign-off's 491.6 pF (10% more on the median net), so the flow is
0.15 to 0.27 ns pessimistic on the worst paths. A single-corner session and
the flow's two corners together agree within 1 ps on the same wires. We
leave it, since it errs on the safe side. route-3 showed the same kind of
gap (+0.296 ns in the flow, +0.572 ns in sign-off) on another netlist and
repair, so its figures do not compare with route-4's.

With its free ``scan_en`` and ``test_mode``, the flow times these paths that
sign-off's func mode does not:

* the eight ``scan_out`` ports through their ``scan_en`` gates, at half the
  period of their chain's clock (worst +2.668 ns at ss, ``scan_out[5]``);
* both reset ports through the test-mode bypass of their synchronizers,
  against the 12.8 ns bound (+4.650 ns at ss for ``rst_core_n``).

The chain hops themselves are timed by both at the functional period,
because the scan input's checks do not depend on the scan enable. Sign-off's
func mode has all 10,299 SCD endpoints in its table, and its worst hold paths
at ss and ff are hops. Hold does not depend on the period, so shift needs the
same hop repair. Of the 547 hold buffers of route-4 (2,369 um2, 0.4% of the
cell area), which form 526 chains, 350 feed only scan inputs, 157 only data
inputs, 18 both and one a reset. Setup repair found no violation at the
clock tree or global route, and none of the extra paths comes within 2.6 ns
of failing. Timing the scan paths at the functional period therefore costs
no repair that sign-off would not ask for. The free ``scan_en`` is not what
gives the hops their repair, but it costs nothing, so we keep one functional
session in the flow and do not time shift separately.

Clock tree
----------

``clk_core`` reaches 10,150 registers and 8 SRAM clock pins through 1,177
buffers (679 ``clkbuf_16``, 314 ``clkbuf_8``, 184 ``clkbuf_4``) and 664 clock
gates: the two unit gates, the eight SRAM gates and 654 gates that synthesis
inferred, each in front of about ten registers. The port is at the south
edge centre, and the root buffer beside it drives 800 um up the channel
between DLY_A and DLY_B to the middle of the band. Every path has 10 to 13
cells. Arrivals below are at ss from sign-off's wires, without the 5% OCV
derates.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Mean fanout
     - Arrival at input (ns)
   * - 1 to 3
     - 4
     - 0
     - 1 to 2.5
     - 0.04 to 0.82
   * - 4
     - 4
     - ``u_cg_chain``
     - 2.0
     - 1.19
   * - 5
     - 9
     - ``u_cg_fbank``
     - 1.4
     - 1.54
   * - 6, 7
     - 40
     - 0
     - 2.1 to 2.4
     - 1.89 to 2.24
   * - 8
     - 50
     - 3 SRAM
     - 6.0
     - 2.57
   * - 9
     - 84
     - 5 SRAM, 226 inferred
     - 2.6
     - 3.06
   * - 10
     - 464
     - 354 inferred
     - 6.4
     - 3.33
   * - 11
     - 495
     - 57 inferred
     - 9.5
     - 3.47
   * - 12, 13
     - 27
     - 17 inferred
     - 1 to 7
     - 3.41 to 3.62

.. list-table:: Structural gates, without derates
   :header-rows: 1

   * - Gate
     - Level
     - Clock at gate, ss (ns)
     - Sinks
     - Distance to sinks, mean and max (um)
     - Registers, ss, min / mean / max (ns)
     - SRAM clock pin, ss / tt / ff (ns)
   * - ``u_cg_chain``
     - 4
     - 1.15
     - 5,008
     - 438, 877
     - 3.70 / 3.81 / 3.94
     - none
   * - ``u_cg_fbank``
     - 5
     - 1.48
     - 3,413
     - 297, 625
     - 3.68 / 3.77 / 3.83
     - none
   * - COEF
     - 9
     - 2.74
     - 77
     - 70, 285
     - 3.76 / 3.77 / 3.79
     - 3.77 / 2.06 / 1.36
   * - TAPS_A
     - 9
     - 2.72
     - 77
     - 92, 308
     - 3.79 / 3.79 / 3.81
     - 3.80 / 2.09 / 1.39
   * - TAPS_B
     - 8
     - 2.51
     - 77
     - 183, 461
     - 3.84 / 3.85 / 3.86
     - 3.82 / 2.11 / 1.40
   * - CURVE
     - 9
     - 2.89
     - 77
     - 76, 531
     - 3.90 / 3.91 / 3.92
     - 3.93 / 2.14 / 1.41
   * - FBST
     - 9
     - 2.81
     - 77
     - 55, 259
     - 3.80 / 3.82 / 3.84
     - 3.81 / 2.09 / 1.38
   * - DLY_A
     - 8
     - 2.56
     - 77
     - 73, 277
     - 3.70 / 3.75 / 3.77
     - 3.75 / 2.04 / 1.35
   * - DLY_B
     - 8
     - 2.52
     - 77
     - 189, 477
     - 3.74 / 3.79 / 3.85
     - 3.74 / 2.04 / 1.35
   * - BAND
     - 9
     - 2.87
     - 77
     - 65, 520
     - 3.91 / 3.93 / 3.94
     - 3.95 / 2.15 / 1.43

.. list-table:: Insertion delay without derates, min / mean / max (ns)
   :header-rows: 1

   * - Branch
     - Registers
     - ss
     - tt
     - ff
   * - free
     - 1,121
     - 3.67 / 3.77 / 3.94
     - 2.04 / 2.09 / 2.16
     - 1.36 / 1.39 / 1.43
   * - ``u_cg_chain``
     - 5,008
     - 3.70 / 3.81 / 3.94
     - 2.04 / 2.10 / 2.16
     - 1.36 / 1.40 / 1.43
   * - ``u_cg_fbank``
     - 3,413
     - 3.68 / 3.77 / 3.83
     - 2.03 / 2.08 / 2.12
     - 1.36 / 1.39 / 1.42
   * - SRAM gates, registers
     - 608
     - 3.70 / 3.83 / 3.94
     - 2.01 / 2.09 / 2.15
     - 1.34 / 1.39 / 1.43
   * - SRAM clock pins
     - 8
     - 3.74 / 3.82 / 3.95
     - 2.04 / 2.09 / 2.15
     - 1.35 / 1.38 / 1.43
   * - ``ring_clk``
     - 149
     - 1.14 / 1.14 / 1.15
     - 0.64 / 0.65 / 0.65
     - 0.44 / 0.44 / 0.45

The insertion delay is set by the two unit-gate branches. The chain branch
is the deepest and has no padding at all: three buffers to the middle of the
band, the unit gate, four levels of branching and a leaf across the band,
then the inferred gate, at about 0.4 ns a stage at ss. Every other branch is
padded to it. The free branch carries about three single-load buffers per
path and the SRAM branches two to five (123 such buffers in all). The unit
gates sit at the centroid of their registers, and their enables keep 7.17
and 7.36 ns of gating slack at ss, so the 2.3 to 2.6 ns that they lose to
the tree costs nothing. The spread without derates is 0.28 ns at ss, just
over the tree's 0.25 ns bound. With the 5% derates, early minimum to late
maximum, it is 3.48 to 4.14 ns (0.66 ns), against 3.24 to 4.03 ns (0.79 ns)
on route-3. Most of that is the derate on a 3.8 ns tree, which the timer
removes again on shared clock paths.

One change at the clock tree
----------------------------

The leaves of the tree drive 11 sinks on the median (90% drive 14 or fewer),
although the tree builder allows 64, which gives 983 leaf buffers. We took
this for the cause of the four branching levels under the unit gates, and
asked for clusters of up to 30 sinks within 120 um, about 1.6 times the span
of the median leaf
(``-sink_clustering_size 30 -sink_clustering_max_diameter 120``). At the
clock tree stage the leaves stayed at about ten (965 leaf buffers), the
latest register came within 22 ps of route-4's and the spread grew:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, ss, placement wires
     - route-4
     - clusters of 30
   * - latency, builder's estimate (ns)
     - 3.543 to 3.747
     - 3.373 to 3.725
   * - skew, builder's estimate (ps)
     - 204
     - 352
   * - latency with derates, early to late (ns)
     - 3.366 to 3.934
     - 3.205 to 3.912
   * - path depth, cells
     - 10 to 13
     - 9 to 11
   * - clock buffers, leaf buffers
     - 1,177, 983
     - 1,166, 965
   * - setup WNS, hold WNS after repair (ns)
     - +1.265, +0.144
     - +1.274, +0.140
   * - cells, cell area (um2)
     - 51,598, 595,312
     - 51,869, 593,472

Of the 983 leaf buffers, 543 sit right under an inferred gate and drive its
ten or so registers, so leaf size is set by synthesis's gating groups and
not by the cluster limit. The trial was not routed and was dropped. Route-4
stays the layout of record, with its sign-off figures unchanged, and the
idle power check on it passed again (2.981 mW against 27.600 mW, 10.8%
against 15%).

Not checked
-----------

* The trial was judged at the clock tree stage only. No sign-off, idle power
  or equivalence run was made on it.
* The flow still times shift mode only through the free ``scan_en``. Shift
  setup at 50 ns is judged by sign-off alone.
* The tree figures come from our own session on sign-off's wires without
  derates. Sign-off's own mean (3.793 ns at ss) agrees with them.
* We did not look for the cause of the 10% more capacitance in the router's
  extraction.
* Slack through the SRAMs rests on the typical-only view and is an estimate.
