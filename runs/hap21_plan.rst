Release 2.1: plan of the module clock gates
=============================================

The 2.0 trials left 2.424 mW of the 2.655 mW idle figure of layout 2.0-3 in
the free side of the ``clk_core`` tree, which reaches 222 sinks that no
layout can move. In 2.1 we put a module clock gate ahead of each free
module, so that only the two flip-flops of ``u_rst_core``, the two of the
request synchronizer ``u_regs.u_sync_req`` and the clock pins of the seven
gates stay on the free clock. The RTL change is ``eco/rtl_2_1.patch``.

Gates and enables
-----------------

Each enable is high in every cycle in which some register behind the gate
would take a value other than the one it holds at the next edge. We derived
the terms register by register from the 1.2 RTL. Every gate is the kit's
test-enabled gate behind ``hap_clock_gate`` with its test enable from
``scan_en``, and each enable passes an OR whose second input is tied low.
The register counts are those of the 2.1 synthesis (``build/hap21/synth.v``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Behind it
     - Enable terms and where they come from
   * - ``u_cg_seq``
     - 66 registers of the sequencer, 5 inferred gates
     - ``phase_q != IDLE``, the ring counter, ``ring_go``, ``ring_done``,
       the selects, unit enables, start pulses, ``shadow_load``,
       ``out_reserve``, ``out_commit`` and ``frame_active`` (sequencer
       registers); ``ring_mem_req`` (register block register);
       ``frame_ready & out_free`` (half flags and half pointers of both
       buffers); ``!clear_done``
   * - ``u_cg_in_buf``
     - 571 registers of the input buffer, 68 inferred gates
     - ``mic*_valid & ready_q`` (input ports and registers), ``cap_valid_q``,
       a change of ``ready_q`` (from ``count_q``, ``cap_valid_q`` and
       ``clear_done``), ``u_fbank.in_release`` (filterbank register);
       ``!clear_done``
   * - ``u_cg_out_buf``
     - 282 registers of the output buffer, 34 inferred gates
     - ``u_fbank.out_we`` (register), ``out_commit`` and ``out_reserve``
       (sequencer registers), a sample taken (``full_q``, ``rcv_valid`` and
       the input port ``rcv_ready``), ``rcv_valid & rcv_ready``;
       ``!clear_done``
   * - ``u_regs.u_cg_regs``
     - 183 registers of the register block (all but the request
       synchronizer), 19 inferred gates
     - a step of the handshake (``state_q``, the synchronized request,
       ``clear_done`` and the sequencer's ``ring_done``), ``!core_up``,
       ``shadow_load``, the filterbank's gate enable (``fbank_clk_en``,
       ``band_wr_en``, ``!clear_done``, all registers), which covers
       ``rcv_clip``; ``!clear_done``
   * - ``u_cg_mem``
     - the eight SRAM gates and the 16 flip-flops of the wrappers' request
       pipelines
     - ``sel_fbank``, ``sel_chain``, ``clear_req``, ``ring_go`` (sequencer
       registers), each wrapper's ``req_d1 | req_d2``; ``!clear_done``

A unit's memory request is muxed to its memory only while the unit is
selected, and otherwise a memory is asked only by the clear or by a ring
hit, which needs ``ring_go``. So the selects, the clear and ``ring_go``
cover every request without reading the units' request logic.

Duty between frames
-------------------

``make check-gate-duty-2.1`` runs the locked workload on the 2.1 RTL and
counts, at each ``clk_core`` edge of the idle window (24,582 cycles), the
gates whose latched enable is high. It fails when a module gate is open in
more than 1% of the window.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open cycles
     - Duty
   * - ``u_cg_seq``
     - 0
     - 0.000%
   * - ``u_cg_in_buf``
     - 14
     - 0.057%
   * - ``u_cg_out_buf``
     - 0
     - 0.000%
   * - ``u_regs.u_cg_regs``
     - 0
     - 0.000%
   * - ``u_cg_mem``
     - 0
     - 0.000%

The input buffer's gate opens for two cycles for each pair of microphone
samples, which the workload offers in the same cycle. Seven pairs fall in
the window, so the duty is under the 0.13% that sixteen separate samples
would give. The workload makes no ring access and sends no receiver sample
between frames, so the other gates stay closed. On a copy whose sequencer
gate is always open, which passes all eleven bench runs, the check fails at
100% (``make check-gate-duty-2.1-bad``).

Predicted saving
----------------

``make free-attribution-2.0`` books the idle power of the free side of
layout 2.0-3 (its release idle check, typical cells, slow extraction) to
the 2.1 gate that takes each free sink. A free register or gate goes to its
module's gate, and each free buffer is shared by the count of free sinks
below it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Free sinks of 2.0-3 it takes
     - Their idle power in 2.0-3 (mW)
   * - ``u_cg_in_buf``
     - 27 registers, 68 gates
     - 0.809
   * - ``u_cg_mem``
     - 16 pipeline registers, 8 SRAM gates
     - 0.532
   * - ``u_regs.u_cg_regs``
     - 10 registers, 19 gates
     - 0.372
   * - ``u_cg_out_buf``
     - 7 registers, 34 gates
     - 0.354
   * - ``u_cg_seq``
     - 22 registers, 5 gates
     - 0.284
   * - stays on the free branch
     - 4 synchronizer registers, 2 unit gates
     - 0.074

The sum is 2.424 mW. Of it, 1.255 mW lies in buffers shared between gates,
and sharing them by clock-pin load instead moves any one row by at most
0.023 mW. The new gates need a free tree of their own, which this booking
does not count.

The tree-stage estimate of 2.1 counts that tree. ``make idle-estimate-2.1``
runs the idle check on the databases that the clock tree stage left, with
wires estimated from placement, for 2.0-3 and for the first 2.1 layout
alike:

.. list-table::
   :header-rows: 1

   * - Class (idle, mW)
     - 2.0-3 at the tree stage
     - 2.1 at the tree stage
   * - clock trunk to the unit (and module) gates
     - 0.041
     - 0.103
   * - free buffers feeding the SRAM gates
     - 0.203
     - 0.000
   * - other buffers of the free branch
     - 0.744
     - 0.033
   * - clock gates
     - 0.297
     - 0.015
   * - SRAM request pipeline
     - 0.060
     - 0.000
   * - port registers and chain ends
     - 0.043
     - 0.000
   * - other free registers
     - 0.224
     - 0.014
   * - registers below gates
     - 0.000
     - 0.006
   * - ``ring_clk`` tree and registers
     - 0.127
     - 0.128
   * - data logic and leakage
     - 0.082
     - 0.074
   * - sum
     - 1.822
     - 0.373

The free side of 2.1 has 14 clock buffers, against 106 in 2.0-3. On 2.0-3
the estimate reads 1.822 mW against the 2.655 mW that the idle check
measures on the routed layout, so we scale it by 1.46 and expect about
0.54 mW for 2.1 routed, well under the 2.00 mW target. Busy power at the
tree stage is 22.008 mW against 22.769 mW for 2.0-3.

The first 2.1 layout (2.1-1) was placed, routed and finished in the same
hour as these estimates, before this record was committed. Its routed
figures were not used here and are recorded with the layout.
