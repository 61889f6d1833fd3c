Release 2.1: proofs of the module clock gates
==============================================

Release 2.1 puts five module clock gates on the 1.2 design (``u_cg_in_buf``,
``u_cg_out_buf``, ``u_cg_seq``, ``u_regs.u_cg_regs`` and ``u_cg_mem``). Each
enable is defined by change, so it must be high in every cycle in which a
register behind the gate would take a new value at the next ``clk_core``
edge. ``make proofs-2.1`` proves this for all five gates on the 1.2 register
logic, and ``make proofs-2.1-bad`` shows that the proofs fail when one term
of an enable is taken out.

How the proofs are built
------------------------

``formal/gate_proof.py`` reads the 2.1 sky130 sources with Yosys's slang
front end. The units that do not sit behind the gate are read as boxes and
taken out, so that their outputs become free inputs of the top level. The
gate under proof is replaced by a model that passes the clock
(``formal_free_gate``), so its registers run on every edge as in 1.2. Every
other clock gate is a latch open while the clock is low followed by an AND
(``formal/gate_models.v``), and the spare OR is an OR. The memory macros are
boxes.

The registers are found in the flattened netlist and not from a list. A
register is behind the gate when the gate's output is in the fan-in of its
clock pin, through the memories' own gates where there are any. Each
register gets one assertion: at every rising edge of ``clk_core`` before
which the gate's enable pin (after the spare OR) was low and no reset of
these registers was asserted, it keeps its value. Each macro clock pin
behind the gate gets an assertion that it does not rise then. SymbiYosys
proves the assertions by k-induction (smtbmc with Yices, four half cycles,
``multiclock on`` so the latches are timed as in the cell). The proof
starts in reset, and a proof that ends undecided or runs out of time fails
the target.

A link proof first shows that the logic proved is the 1.2 logic. The same
units are read from the 1.2 sources in the same way, every register is
made an output of its own on both sides, and Yosys's ``equiv_make``,
``equiv_simple``, ``equiv_induct`` and ``equiv_status -assert`` prove every
register and every net of the same name equal. Both releases must also have
the same set of registers. Only the ports that 2.1 adds (``mem_busy`` and
the units' ``clk_en``) are left out of the comparison.

Assumptions:

* every clock gate's test enable is low, so the proofs cover functional
  mode only;
* for the register block, ``rcv_clip`` implies ``fbank_gate_en`` in every
  cycle, which is the 1.2 check ``a_clip_while_open``. The enable has
  ``clip_window`` (connected to ``fbank_gate_en``) in place of the clip;
* none for the memories. The request muxes of ``hap.sv`` are part of the
  proof, so with ``sel_fbank`` and ``sel_chain`` low every request is
  proved to come from the clear or a ring hit. The checks
  ``a_fbank_selected`` and ``a_chain_selected`` are not assumed.

Results
-------

On three cores, ``make proofs-2.1`` took 10 s and ``make
proofs-2.1-bad`` took 48 s.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Link to 1.2
     - k-induction
     - Time
   * - ``u_cg_in_buf``
     - 45 (571 bits), all of ``hap_in_buf``
     - 1,313 nets equal
     - pass
     - 2.2 s
   * - ``u_cg_out_buf``
     - 23 (282 bits), all of ``hap_out_buf``
     - 660 nets equal
     - pass
     - 1.7 s
   * - ``u_cg_seq``
     - 21 (66 bits), all of ``hap_seq``
     - 271 nets equal
     - pass
     - 1.4 s
   * - ``u_regs.u_cg_regs``
     - 33 (183 bits), all of ``hap_regs`` but the two flip-flops of
       ``u_sync_req``
     - 800 nets equal
     - pass
     - 1.7 s
   * - ``u_cg_mem``
     - 72 (624 bits) in the eight wrappers, 56 of them also behind the
       wrapper's own gate, and the eight macros' ``clk0``
     - 2,364 nets equal
     - pass
     - 2.3 s

Each run lists its registers in ``build/formal/GATE/registers.txt``.

Bad inputs
----------

Each copy of the 2.1 RTL below has one term of an enable taken out. The
target passes only if k-induction fails to prove the copy and a search by
PDR (``abc pdr``) finds a counterexample from reset. The last two copies
change the 1.2 logic instead and must fail the link proof.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - k-induction
     - Counterexample
   * - ``in_buf_ready``
     - ``(ready_next != ready_q)`` taken out of ``change``
     - fail
     - ``ready_q`` of both microphones, half cycle 3
   * - ``out_buf_take``
     - ``(rcv_valid & rcv_ready)`` taken out of ``clk_en``
     - undecided
     - ``rcv_valid``, half cycle 21
   * - ``seq_commit``
     - ``out_commit`` taken out of ``clk_en``
     - undecided
     - ``out_commit``, half cycle 531 (after the memory clear)
   * - ``regs_core_up``
     - ``!core_up`` taken out of ``clk_en``
     - fail
     - ``core_up``, half cycle 3
   * - ``regs_memory``
     - the hold of ``MEMORY`` without ``!mem_done``
     - undecided
     - ``state_q``, ``ack`` and ``mem_req``, half cycle 9
   * - ``regs_clip``
     - ``clip_window`` taken out of ``clk_en``
     - undecided
     - ``rcv_clipped_q``, half cycle 5
   * - ``mem_busy``
     - ``(|mem_busy)`` taken out of the memories' enable
     - undecided
     - ``req_d1``, ``req_d2``, the port registers and ``clk0`` of a
       macro, half cycle 5
   * - ``regs_no_assumption``
     - no change, the clip assumption left out
     - undecided
     - ``rcv_clipped_q``, half cycle 5
   * - ``link_in_buf``
     - write pointer steps by two
     - not run
     - link fails on both ``write_ptr_q``
   * - ``link_mem``
     - ``coef_req`` takes ring hit 2
     - not run
     - link fails on ``coef_req``

A run of ``seq_commit`` through the passing target's flow ends undecided,
and so fails it. The counterexample search of the same copy with a 3 s
limit ends in a timeout and fails too. Without ``--outside
u_regs.u_sync_req.`` the register block's run stops with an error, because
the two synchronizer flip-flops are not behind the gate.

Equivalence checker
-------------------

The equivalence checker was also tried on the 2.1 RTL against the 1.2 RTL.
It refused both forms of the 2.1 RTL as the candidate, because it reads
only gate-level netlists. Against the 2.1 netlist it ended without an
answer twice within its 600 s budget, with and without the reset named
and the clock gates read as enables. The runs and their verdicts are
kept under ``tools/`` (see its README, section Equivalence).

What is not covered
-------------------

* The proofs use the sky130 file list. The IHP wrappers differ only in
  their cells, but they were not read.
* Scan is left out, since every test enable is held low.
* The units outside each proof are free at every half cycle, which
  covers more than the design does. The proofs say nothing about those
  units.
* A macro behind a closed gate is shown to get no clock edge. Its contents
  are not modeled.
* The gate models are our own. The latch model was not compared with the
  kit's cell.
* No cover shows that each good enable is ever low. The bad copies show
  that the check fires on the same harness.
