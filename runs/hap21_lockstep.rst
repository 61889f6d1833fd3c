Lockstep of 2.1 against 1.2
===========================

Release 2.1 adds five module clock gates to the 1.2 RTL and must show the
same values at every port in every cycle. We run the 1.2 and 2.1 RTL side by
side in one simulation, under a wrapper with the ports of ``hap``
(``tb21/hap_lockstep.sv``). Both copies get the same inputs, the 2.1 outputs
drive the bench, and all seven outputs of the two copies are compared with
``!==`` at both edges of ``clk_core`` and of ``ring_clk``. The first
difference ends the run with ``$error`` and a nonzero exit. Every module of
each copy is renamed (``hap12_*``, ``hap21_*``) by ``tb21/rename.py`` into
``build/lockstep``, and both copies share the kit's cell and SRAM models.

In RTL the scan outputs are tied low, so shift shows at no port. While
``scan_en`` is high the wrapper therefore also checks that the clocks of the
five new gates (``u_cg_seq``, ``u_cg_in_buf``, ``u_cg_out_buf``, ``u_cg_mem``,
``u_regs.u_cg_regs``) rise at every edge of ``clk_core``.

Runs
----

The locked bench (``build/hap12/src/tb/hap_tb.sv``) runs unchanged against
the wrapper with the 11 runs of ``designs/hap12.json``. The lockstep bench
(``tb21/lockstep_tb.sv``) loads the tables of the workload case over the
ring and then runs one of the tests below. Every run of ``make lockstep-2.1``
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - ``clk_core`` cycles
     - ``ring_clk`` cycles
     - Shift cycles
   * - 11 locked runs
     - workload, stalls, ring, core_reset, ring_reset, min_reset, burst,
       reset_access, adapt, saturate, rcv_clip
     - 2,206,808
     - 353,645
     - 0
   * - ``shift``
     - stretches of shift over traffic, test mode off and on, a core and a
       ring reset within shift
     - 105,583
     - 16,919
     - 21,562
   * - ``core_reset``
     - 24 core resets in traffic, then one every 13.3 ns across 100 steps of
       a ring access
     - 193,766
     - 31,051
     - 0
   * - ``ring_reset``
     - 24 ring resets in traffic, then one every 23 ns across 40 steps of an
       access
     - 119,728
     - 19,186
     - 0
   * - ``both_resets``
     - 32 pairs, at once, core first and ring first
     - 131,011
     - 20,994
     - 0
   * - ``clear_edge``
     - one sample offered 248 to 269 cycles after each of 40 core resets,
       and a ring access at 100 points around the clear's end
     - 108,757
     - 17,428
     - 0
   * - ``burst``
     - both halves of the input full with the receiver stalled, then one
       microphone ahead of the other
     - 86,193
     - 13,812
     - 0
   * - ``rcv_stall``
     - receiver low for six frames, toggling every cycle, random, long runs
     - 101,757
     - 16,306
     - 0
   * - ``ring_mem``
     - memory window on all eight memories between frames, and 12 accesses
       during a frame
     - 136,325
     - 21,846
     - 0
   * - ``regs``
     - 60 random register writes and reads with read-back, loud input, clip
       reads and clears
     - 85,568
     - 13,712
     - 0
   * - ``random_1`` to ``random_4``
     - random valid and ready, random ring traffic, rare shift and resets
     - 1,265,792
     - 202,841
     - 109,974

The clear test shows where ready rises: a sample offered 258 cycles after
the release of ``rst_core_n`` (the first cycle after the clear) was refused,
and one offered at 259 was taken (256 and 257 in test mode). The whole
target took 75 s on two threads. The same 24 runs on models built by
Verilator (``make lockstep-2.1-verilator``) also passed, in 4 min 31 s with
both builds. Verilator's runs are two-state, so X differences are seen only
in the project's simulator.

Removed enable terms
--------------------

We removed one term at a time from an enable of 2.1, in a copy under
``build/``, and ran every run on it (``make lockstep-2.1-mutants
LOCKSTEP_ALL_RUNS=1``, 11.2 min). Each gate's test enable was also tied low,
one gate at a time. Every mutant of ``tb21/mutants.tsv`` was caught, each by
a lockstep mismatch or the shift check. Without ``LOCKSTEP_ALL_RUNS`` each
mutant stops at its first catching run (the locked workload, stalls or
saturate run, or ``shift``), and the target takes 2 min 43 s.

.. list-table::
   :header-rows: 1

   * - Gate
     - Term removed
     - Runs that catch it
   * - seq
     - ``out_commit``, ``ring_mem_req``, ``frame_ready && out_free``
     - 24 of 24
   * - in_buf
     - ``ready_next != ready_q``, ``valid_in & ready_q``, ``release_half``
     - 24 of 24
   * - in_buf
     - ``cap_valid_q``
     - 20 (not locked burst and reset_access, nor burst and both_resets)
   * - out_buf
     - ``rcv_valid & rcv_ready``, ``we``, ``commit``, ``take``
     - 24 of 24
   * - out_buf
     - ``reserve``
     - 18 (not locked workload, ring, ring_reset and adapt, nor ring_reset
       and ring_mem)
   * - regs
     - ``!hold_state``
     - 24 of 24
   * - regs
     - ``clip_window``
     - 7: locked saturate and rcv_clip, ring_reset, ring_mem, regs,
       random_1, random_4
   * - mem
     - ``sel_fbank``, ``sel_chain``, ``ring_go``
     - 24 of 24
   * - mem
     - ``|mem_busy``
     - 17 (not locked workload, core_reset, adapt and rcv_clip, nor
       clear_edge, burst and regs)
   * - all five
     - test enable tied low
     - 5: shift, random_1 to random_4

The 23 other terms (``tb21/redundant.tsv``) are implied by terms that stay
in the same enable, so removing one changes no register, and no run can
catch it. All 552 runs of ``make lockstep-2.1-mutants
LOCKSTEP_MUTANTS=tb21/redundant.tsv LOCKSTEP_ALL_RUNS=1`` passed (26.6 min),
and the target failed, listing all 23 as not caught.

* In the sequencer every term but the three above is high only outside
  IDLE, which ``sel_ring``, ``sel_fbank``, ``sel_chain`` and ``!clear_done``
  cover, and ``phase_q != IDLE`` is covered by them too. ``out_commit`` is the
  only pulse that is still high in the first IDLE cycle.
* ``!clear_done`` at the gates of the sequencer and both buffers. The
  sequencer's own enable is high in its CLEAR phase, and no register of the
  buffers changes during the clear.
* In the register block, ``shadow_load`` is high in the FB_OPEN cycle, in
  which ``fbank_clk_en`` also holds ``clip_window`` high. ``!core_up`` is
  high only in the first cycle after the reset, inside the clear, and
  nothing but ``core_up`` and the handshake (``!hold_state``) changes during
  the clear.
* At the memories, ``clear_req`` is high only while ``clear_done`` is low.
  ``!clear_done`` adds only the first cycle after the reset, in which no
  memory is asked, so each memory's own gate is closed as well.

These reasons come from reading the RTL. ``make proofs-2.1-redundant``
then takes each of the 23 terms out in turn and runs its gate's property
proof again (24 s). Twenty are proved redundant by the proof of their gate
alone. The other three, ``!core_up`` and ``shadow_load`` in the register
block and ``clear_req`` at the memories, fail or stay undecided there,
because that proof leaves the sequencer's outputs free; they rest on the
sequencer's own behaviour given above, which no proof covers. The target
fails when a term outside those three does not prove, and when one of the
three proves alone; it failed, as it should, on a list with the real
``out_commit`` term added and on a list that named ``seq_phase`` as one of
the three.

Unchecked
---------

* Only port values are compared. A register behind a gate that takes a
  wrong value which no port shows within a run is not seen.
* The sky130 file list is run. The IHP list differs only in its cell
  wrappers and was not run in lockstep.
* Both copies start from X and see both resets 1 ns after the start. No run
  starts from a random state.
* The shift check names the five gate instances of 2.1. It is the only
  check in these runs that reads inside the design.
