Memory and clock-cell mapping
=============================

The RTL reaches kit cells through four wrappers only. ``hap_sram`` and
``hap_clock_gate`` have one version a kit (``rtl/sky130/`` and ``rtl/ihp/``),
while ``hap_sync`` and ``hap_reset_sync`` are shared and become ordinary
flip-flops. A port to a third kit needs new versions of the first two and
nothing else in the RTL.

The figures below come from three sources, each named where it is used:

* the macros' Liberty views. The sky130 macro has a typical view only
  (TT, 1.8 V, 25 C), so every figure from it is an estimate. The IHP macro
  has slow (1.08 V, 125 C) and fast (1.32 V, -55 C) views;
* the netlists of the current layout: the sky130 synthesized netlist
  (``build/hap/synth.v``), the sky130 routed netlist of route-4
  (``build/hap/final.v``, after the scan swap) and the IHP reference
  netlist (``build/hap_ihp/synth.v``, 55,035 cells);
* ``make timing-ihp`` on the IHP reference, with ideal clocks and no
  parasitics (``runs/ihp_reference_timing.txt``), and the sign-off run of
  route-4.

SRAM wrapper
------------

``hap_sram`` puts a port register bank in front of the macro and a read
register behind it, all on the SRAM's own gated clock. The same cycles hold
on both kits.

.. list-table:: Cycles of one access
   :header-rows: 1

   * - Edge or cycle
     - Both kits
     - sky130
     - IHP
   * - cycle ``c``
     - ``req``, ``we``, ``addr``, ``wdata`` at the wrapper; the SRAM gate opens
     -
     -
   * - edge ``c + 1``
     - port registers loaded
     - ``csb_q``, ``web_q``, ``addr_q``, ``wdata_q``
     - ``men_q``, ``wen_q``, ``ren_q``, ``addr_q``, ``wdata_q``
   * - edge ``c + 2``
     - macro takes the request
     - rising edge of ``clk0``
     - rising edge of ``A_CLK``
   * - cycle ``c + 2``
     - read data settles
     - after the falling edge, 0.339 to 0.484 ns after it (TT, estimate)
     - after the rising edge, 5.02 to 5.44 ns at slow, 1.84 to 2.00 ns at
       fast
   * - edge ``c + 3``
     - read register loaded (``load_q``); the gate closes after this edge
     -
     -

On sky130 the read register therefore has half a cycle, less the macro's
delay. The sign-off run of route-4 gives that path +4.565 ns at ss, at
``u_mem_band.rdata`` (estimate, the view derated by 10%). On IHP it has a
whole cycle, and the reference netlist gives +6.835 ns at slow at
``u_mem_band.rdata`` with ideal clocks.

.. list-table:: sky130, ``sky130_sram_1kbyte_1rw1r_32x256_8``
   :header-rows: 1

   * - Macro pin
     - Driven by
     - Note
   * - ``clk0``
     - the SRAM's gated clock (``u_mem_*.u_cg``)
     -
   * - ``csb0``
     - ``csb_q`` = not ``req``
     - active low
   * - ``web0``
     - ``web_q`` = not (``req`` and ``we``)
     - active low
   * - ``addr0[7:0]``
     - ``addr_q``
     -
   * - ``din0[31:0]``
     - ``wdata_q``
     -
   * - ``wmask0[3:0]``
     - tied to 1111
     - every write is a whole word
   * - ``dout0[31:0]``
     - drives the read register
     -
   * - ``clk1``
     - tied to 0
     - port 1 unused
   * - ``csb1``
     - tied to 1
     - port 1 deselected
   * - ``addr1[7:0]``
     - tied to 0
     -
   * - ``dout1[31:0]``
     - open
     -

In the routed netlist every tied pin has a ``sky130_fd_sc_hd__conb_1`` of its
own, 14 a macro. ``clk1`` and ``addr1[0]`` sit on the macro's outer edge and
are tied in the blocked strip between the row and the core edge.

.. list-table:: IHP, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   :header-rows: 1

   * - Macro pin
     - Driven by
     - Note
   * - ``A_CLK``
     - the SRAM's gated clock (``u_mem_*.u_cg``)
     -
   * - ``A_MEN``
     - ``men_q`` = ``req``
     -
   * - ``A_WEN``
     - ``wen_q`` = ``req`` and ``we``
     -
   * - ``A_REN``
     - ``ren_q`` = ``req`` and not ``we``
     - never high with ``A_WEN``, so no write-through
   * - ``A_ADDR[7:0]``
     - ``addr_q``
     -
   * - ``A_DIN[31:0]``
     - ``wdata_q``
     -
   * - ``A_BM[31:0]``
     - tied to all ones
     - every write is a whole word
   * - ``A_DOUT[31:0]``
     - drives the read register
     -
   * - ``A_DLY``
     - tied to 1
     - the macro's datasheet requires 1
   * - ``A_BIST_EN``
     - tied to 0
     - selects the ``A_`` pins
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - tied to 0
     -
   * - ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[31:0]``, ``A_BIST_BM[31:0]``
     - tied to 0
     -

The reference netlist ties all of these to one ``sg13g2_tiehi`` and one
``sg13g2_tielo``.

Setup and hold at the macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sky130 view has flat tables, one value for every slew. The IHP tables
run over clock and data slews from 0.008 to 0.595 ns, so we give their range.

.. list-table:: Constraints asked by the macros (ns)
   :header-rows: 1

   * - Pins
     - sky130 setup, TT
     - sky130 hold, TT
     - IHP setup, slow
     - IHP hold, slow
     - IHP setup, fast
     - IHP hold, fast
   * - address
     - 0.103
     - -0.056
     - -1.27 to -0.07
     - 0.17 to 1.38
     - -0.54 to 0.11
     - -0.01 to 0.64
   * - write data, mask
     - 0.103
     - -0.056
     - -0.96 to -0.22
     - 0.33 to 1.08
     - -0.32 to 0.06
     - 0.04 to 0.43
   * - ``csb0``, ``web0`` / ``A_MEN``, ``A_WEN``
     - 0.103
     - -0.056
     - -0.22 to 0.97
     - -0.17 to 0.91
     - -0.17 to 0.51
     - -0.14 to 0.48
   * - ``A_REN``
     -
     -
     - -0.61 to 0.65
     - -0.12 to 0.94
     - -0.30 to 0.38
     - -0.12 to 0.49
   * - clock to read data
     - 0.339 to 0.484, falling edge
     -
     - 5.02 to 5.44, rising edge
     -
     - 1.84 to 2.00, rising edge
     -

Every sky130 figure is an estimate. The constraints derate the macro's own
delays by 10% at every corner. The IHP macro samples address and data late
against its clock pin, so it asks for a long hold and allows a negative
setup. With ideal clocks the reference run takes 0.862 ns of hold at
``A_DIN`` at slow and 0.339 ns at fast, where the port register's output
arrives after 0.231 and 0.099 ns.

Clock gates
-----------

``hap_clock_gate`` is one test-enabled latch cell: ``CLK`` from the clock,
``GATE`` from the enable and ``SCE`` from ``scan_en``, so every gate is open
in shift. The RTL has ten of them, the two unit gates (``u_cg_fbank``,
``u_cg_chain``) and one for each SRAM (``u_mem_*.u_cg``), all on the free
``clk_core`` branch. Synthesis infers register-level gates of the same cell
below them. It ties their test enables low, and the synthesis step then moves
each to ``scan_en``. No ``ring_clk`` register is gated.

.. list-table:: Gates in each netlist
   :header-rows: 1

   * - Netlist
     - Cell
     - RTL gates
     - Inferred
     - Inferred gates by parent
     - ``scan_en`` to ``SCE``
   * - sky130 synthesized
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - 10
     - 654
     - 231 under ``u_cg_fbank``, 273 under ``u_cg_chain``, 3 under each SRAM
       gate, 126 on the free branch
     - direct, all 664
   * - sky130 routed, route-4
     - ``sdlclkp_1`` (537), ``sdlclkp_2`` (8), ``sdlclkp_4`` (119, the ten
       RTL gates among them)
     - 10
     - 654
     - as synthesized
     - through 3 to 16 buffers and inverters of the repair tree
   * - IHP reference
     - ``sg13g2_slgcp_1``
     - 10
     - 1,180
     - 456 under ``u_cg_fbank``, 483 under ``u_cg_chain``, 6 under each SRAM
       gate, 193 on the free branch
     - through 3 (990 gates) or 4 (200 gates) ``sg13g2_buf_1``

The IHP synthesis keeps ``sg13g2_lgcp_*``, the gate without a test enable,
out of use. We counted the gates and traced their clock and ``SCE`` nets in
each netlist.

Synchronizers
-------------

Neither kit has a synchronizer cell. Both stages of every synchronizer are
ordinary flip-flops, with two stages throughout.

.. list-table:: Synchronizer flip-flops
   :header-rows: 1

   * - Instance
     - Clock, reset
     - sky130 synthesized
     - sky130 routed
     - IHP reference
   * - ``u_rst_core`` (``hap_reset_sync``)
     - ``clk_core``, ``rst_core_n``
     - 2 ``dfrtp_1``
     - 2 ``sdfrtp_1``
     - 2 ``sg13g2_dfrbpq_1``
   * - ``u_rst_ring`` (``hap_reset_sync``)
     - ``ring_clk``, ``rst_ring_n``
     - 2 ``dfrtp_1``
     - 2 ``sdfrtp_1``
     - 2 ``sg13g2_dfrbpq_1``
   * - ``u_regs.u_sync_req``
     - ``clk_core``, none
     - 2 ``dfxtp_1``
     - 2 ``sdfxtp_1``
     - 2 ``sg13g2_dfrbpq_1``, reset tied high
   * - ``u_ring_node.u_sync_ack``
     - ``ring_clk``, ring reset
     - 2 ``dfrtp_1``
     - 2 ``sdfrtp_1``
     - 2 ``sg13g2_dfrbpq_1``
   * - ``u_ring_node.u_sync_engaged``
     - ``ring_clk``, none
     - 2 ``dfxtp_1``
     - 2 ``sdfxtp_1``
     - 2 ``sg13g2_dfrbpq_1``, reset tied high
   * - ``u_ring_node.u_sync_core_up``
     - ``ring_clk``, ring reset
     - 2 ``dfrtp_1``
     - 2 ``sdfrtp_1``
     - 2 ``sg13g2_dfrbpq_1``

sky130 cell names drop the ``sky130_fd_sc_hd__`` prefix. The IHP reference
maps every register to ``sg13g2_dfrbpq_1`` (10,296) or ``_2`` (3) and has no
scan, since flip-flops are swapped and stitched only in a layout. On sky130
the synchronizer stages are scan flip-flops in the chains, and no chain ends
on a first stage.

What a layout of the IHP reference must repair
-----------------------------------------------

The reference is judged on setup with ideal clocks and is never laid out.
``make timing-ihp`` lists its hold failures and passes (TIMING PASS at
794ce01 in ``runs/ihp_reference_timing.txt``; the same figures again at
4586e53). The endpoint names and library hold times come from path reports
in the same setup.

.. list-table:: Hold failures of the IHP reference
   :header-rows: 1

   * - Case
     - Endpoints
     - Slow, 1.08 V 125 C
     - Fast, 1.32 V -40 C (SRAM view -55 C)
   * - SRAM inputs (review finding DR-7)
     - 344: ``A_DIN`` 256, ``A_ADDR`` 64, ``A_MEN``, ``A_WEN``, ``A_REN``
       8 each
     - all 344 fail, worst -0.681 ns (``A_DIN``), ``A_ADDR`` -0.598,
       control pins -0.159 to -0.177, TNS -214.792 ns
     - all 344 fail, worst -0.290 ns (``A_DIN``), ``A_ADDR`` -0.268, control
       pins -0.109 to -0.111
   * - port capture registers (review finding DR-16)
     - 33: ``u_in_buf.g_mic[0,1].cap_data_q`` (32) from ``mic*_data``,
       ``u_ring_node.out_sof`` from ``ring_in_sof``
     - met, +0.009 ns (microphones), +0.023 ns (``out_sof``)
     - all 33 fail, -0.026 ns (microphones), -0.020 ns (``out_sof``); TNS of
       both cases at fast -94.182 ns

A layout must add:

* at least 0.68 ns of delay at slow and 0.29 ns at fast on the 344 nets from
  the port registers to the macros. The setup slack at those pins is
  +11.68 ns at slow, so the delay fits. Both corners must be repaired
  together. The port register's clock-to-output is 2.3 times longer at slow
  than at fast, and a delay chain that scales the same way, sized for slow
  alone, gives about 0.29 ns at fast and leaves no margin there;
* at least 26 ps at fast in front of the 33 capture registers, which see
  their port through no cell and no wire in the netlist. An input buffer and
  the pin wire do this: in the sky130 layout the same registers have
  +0.202 ns (microphones, behind ``dlygate4sd3_1`` input buffers) and
  +0.153 ns (``out_sof``) at ff in the sign-off run of route-4.

The sky130 layout repairs hold to 0.15 ns at the fast corner, and a layout of
the reference should aim at the same. The figures above have ideal clocks.
With a real tree, any skew between a macro's clock pin and its port
registers, which share the SRAM's gate, adds to or takes from them.
