Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second set of cases was worked through later against the plan. The
plan of the 1.1 ECO, which adds spare cells and decap to the routed 1.0
layout and compares the timing views with flat timing, was reviewed in the
same way (DR-17 to DR-21), and so was the plan of the 1.2 ECO, which adds
the receiver clip flag on the spare cells of 1.1 (DR-22 to DR-26), and the
plan of 2.0, a new layout of 1.2 with less power between frames (DR-27 to
DR-31), the plan of 2.1, which puts module clock gates ahead of the free
modules (GATE-1 to GATE-5), and the plan of 3.0, which runs the 2.1 design at
98.304 MHz (SPEED-1 to SPEED-6). Each
finding below was shown with a failing case. The fix is in the specification
(the plan and the interface) or, for the ECOs, in their flow, and the last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A ring write reaches the core's first ``req`` stage, then the ring
       reset clears the held address and data, and the core writes 0 to
       address 0. A core reset clears the read-return register while ``ack``
       is still in the ring's synchronizer.
     - high
     - Held command, address, data and read-return registers are not reset;
       only ``req``, ``ack`` and the state machines are. A side leaves idle
       after its reset only once the far signal reads low. Both resets last at
       least 320 ns.
     - bench ``test=ring_reset`` (reset in each cycle of a ring write and a
       ring read)
   * - DR-2
     - With two lanes, a band's tap reads at cycles 0-15 and write-backs to
       cycle 42 collide with the next band's reads; reads first break the
       10-cycle rule.
     - high
     - Reads and write-backs alternate on the bank: reads on even cycles 0-30,
       write-backs on odd cycles from 3. Last product at 34, first write-back
       at 43.
     - RTL assertions in ``hap_fbc_lane``; bench ``test=workload`` against the
       model
   * - DR-3
     - An SRAM on a unit's gated branch misses a ring write between frames and
       the clear after reset, because no unit clock runs then.
     - high
     - Every SRAM has its own clock gate, opened by any client.
     - bench ``test=ring`` (COEF and CURVE loaded and read back between
       frames); every run depends on the clear
   * - DR-4
     - Synthesis-inferred gates without a test enable clock scan registers
       only by chance in shift.
     - high
     - Every gate, inferred ones included, is the test-enabled cell with its
       test enable from ``scan_en``.
     - ``make check-scan``: a shift through all eight chains of the routed
       netlist
   * - DR-5
     - With one entry free and ``valid`` held high, ``ready`` stays high one
       cycle too long and a sample is accepted with no room.
     - medium
     - ``ready`` is high only while two entries are free.
     - bench ``test=stalls``
   * - DR-6
     - The ring has no ready, so accesses during the clear, during a frame or
       during core reset have no defined outcome.
     - medium
     - Every returning frame carries a status (done, busy, core in reset);
       one access is outstanding and the master repeats on busy.
     - bench ``test=ring``
   * - DR-7
     - The IHP SRAM inputs need 0.85-0.91 ns of hold at the slow corner,
       which a register beside it does not give.
     - medium
     - The reference is judged on setup at slow 1.08 V 125 C with ideal
       clocks; hold is reported and left to a layout.
     - ``make timing-ihp`` (``runs/ihp_reference_timing.txt``)
   * - DR-8
     - The macro's port-1 pins ``clk1`` and ``addr1[0]`` sit on its outer edge
       and cannot be tied with the rows flush against the core edge.
     - medium
     - Macro rows 15 um inside the core edge, the strip blocked for
       placement.
     - floorplan check in CI (``make check-floorplan``); sign-off
       ``routing`` on the routed layout
   * - DR-9
     - A parameter written in mid-frame applies to part of the bands only.
     - low
     - Parameters are copied into shadow registers at frame start.
     - bench ``test=ring`` with the ``params_late`` case, and
       ``test=adapt``
   * - DR-10
     - Synthesis was budgeted at 300 cycles but is bound by about 250 FBST
       accesses; a queued frame with one lane reaches about 4,120 cycles.
     - low
     - Budget restated (about 1,420 cycles with two lanes); the queued-frame
       case is stated in the specification.
     - bench ``test=workload`` (frame latency) and ``test=burst`` (queued
       frame latency)
   * - DR-11
     - Writing the newest reference first overwrites the oldest entry, which
       the sliding reference power needs.
     - low
     - Read the oldest first, write the newest over it, read the other 15.
     - bench ``test=workload`` (more than 16 frames, the delay lines wrap)
   * - DR-12
     - A core reset during a ring access that waits for a frame leaves the
       ring side waiting for ``ack`` and the core waiting for ``req`` to fall,
       so every later ring frame is answered busy.
     - high
     - The ring node watches ``core_up``; when the core is in reset it lowers
       ``req``, drops the access and answers core in reset. It accepts again
       once the core is up and its side of the handshake is idle.
     - bench ``test=reset_access``
   * - DR-13
     - After a ring reset alone, the ring side finds ``ack`` low and accepts a
       new write while the core still holds the old one, so one of the two
       writes is lost or a mixed word is written.
     - high
     - The core returns ``engaged`` through a synchronizer that the ring reset
       does not clear; the ring node accepts nothing until it reads low.
     - bench ``test=ring_reset``
   * - DR-14
     - With the receiver stopped for more than two frames, a third frame has
       no room for its output, so samples are overwritten or the sequencer
       stalls and blocks the ring.
     - medium
     - A frame starts only when it can reserve a free output half; waiting for
       it counts as idle.
     - bench ``test=stalls`` (receiver stall longer than two frames, with ring
       accesses)
   * - DR-15
     - A core reset between the two microphones' samples of one instant
       leaves the streams one sample apart until the next reset, with nothing
       in the streams to show it.
     - medium
     - The specification, the interface and the integration notes require
       the microphone sources to restart with every core reset. The block
       cannot detect a source that kept running.
     - No test at the ports, since the block cannot detect a source that
       kept running. Listed here as untested.
   * - DR-16
     - In the IHP reference the 32 microphone data capture registers
       (``u_in_buf.g_mic[0,1].cap_data_q``) and ``u_ring_node.out_sof`` take
       ``mic*_data`` and ``ring_in_sof`` through no cell and no wire. With the
       0 ns minimum input delay they miss hold at fast, 1.32 V -40 C, by
       0.026 ns (``out_sof`` 0.020 ns). DR-7 does not cover them.
     - low
     - None in the reference, which is synthesized only. A layout of it
       repairs them as it repairs DR-7. They need 26 ps at fast, and slow
       is met by 9 ps. On sky130 the same registers have +0.153 to
       +0.202 ns at ff behind the layout's input buffers.
     - ``make timing-ihp`` (``runs/ihp_reference_timing.txt``, 33
       ``sg13g2_dfrbpq_1/D`` at fast); sign-off timing of route-4 at ff for
       sky130
   * - DR-17
     - The 1.1 ECO's sign-off configuration, copied from the 1.0 one, still
       names ``final.def`` and ``final.gds``, and the scan, four-state, idle
       power and utilization checks and the hand-off still take
       ``final.v``, ``placed.def`` and ``final.odb``. Every check passes on
       the 1.0 layout while the spares and decap are never judged.
     - high
     - ``signoff/hap_eco.toml`` names ``eco.def`` and ``eco.gds``, and its
       frozen table compares them with ``final.def``. ``make signoff`` runs
       the project checks with ``CHECK_STAGE=eco``, and the hand-off takes
       ``HANDOFF_STAGE=eco``. A missing 1.1 file fails the step. The
       Makefile lists the netlist, DEF, SPEF and GDS of each step.
     - sign-off of ``hap_eco`` (``cells_added`` 880 from the 1.1 DEF);
       ``make signoff``, ``make handoff``
   * - DR-18
     - The timing views time functional mode only, and ``scan_en``,
       ``test_mode`` and ``scan_out`` have no arcs in them. A comparison
       that walks the views' arcs skips those ports and passes, and shift
       mode is never compared.
     - medium
     - The comparison takes its port list from both sides, and a port timed
       on one side only fails it. Shift is timed flat only, and the
       integration notes say so.
     - ``make handoff`` (view comparison)
   * - DR-19
     - A wrapper that reuses the block's constraints derates the views'
       arcs a second time, since the views already carry the 5% OCV, and
       counts its budgets from an inner register clock pin that a view does
       not have. The comparison then differs by the derate and by the
       clock's insertion delay.
     - medium
     - One plain wrapper SDC for both runs, with budgets counted from the
       wrapper's own clock ports and the derates set on the kit's cells
       and the SRAM only, which the view's cell is not.
     - ``make handoff`` (view comparison)
   * - DR-20
     - With the 1.0 cells locked, a spare tie cell legalized beside an
       ``o21ai_0`` or ``and3_1`` breaks npc.2, and a cluster whose centre
       falls in an SRAM fence either joins no group and cannot be placed
       there, or joins the fence and crowds the memory's port registers.
     - medium
     - The tie cells keep a free site on each side during legalization, as
       in the main flow. Spares join no fence and are placed at the fences'
       edges. The padding check flags 26 diodes of 1.0 beside its own tie
       cells, so the check after legalization runs without the padding.
     - ECO stage (``check_placement``); sign-off of ``hap_eco``
       (``placement``, ``drc``, ``frozen``)
   * - DR-21
     - A spare flip-flop under ``dont_touch`` stops the tree builder and a
       reconnection, and one with its clock pin open floats, or is taken as
       a sink that changes the 1.0 tree.
     - medium
     - Only the logic spares and the tie cells are ``dont_touch``. Every
       flip-flop input, the clock pin included, is tied low, so it is no
       sink. A fix that uses a logic spare first clears its ``dont_touch``.
     - sign-off of ``hap_eco`` (``frozen`` ``clock_tree`` with the spare
       flip-flops listed, ``clocks``)
   * - DR-22
     - The 1.2 change is written into ``rtl/hap_regs.sv`` and
       ``rtl/hap_fbank.sv`` in place. ``make final`` then synthesizes the
       1.2 RTL and no longer rebuilds the 1.0 layout bit for bit, ``make
       eco`` no longer rebuilds 1.1, and CI goes on running the testbench and
       model of 1.1, which know no flag.
     - high
     - ``rtl/`` stays at the frozen RTL. The RTL, testbench and model
       changes of 1.2 are a patch in ``eco/`` that make applies to a copy in
       the build folder, and CI runs the bench, coverage and mutants of the
       1.2 configuration.
     - ``make final`` and ``make eco`` in the release run of 1.2 at
       31124f0, which rebuilt ``final.def`` (b7657959...) and ``eco.def``
       (57f0952a...) with their recorded checksums; the 1.2 lane
       of CI (bench, coverage and mutants of ``signoff/hap12.toml``)
   * - DR-23
     - A patch mapped from a new synthesis of the 1.2 RTL names gates and
       nets that 1.1 does not have, since the new netlist shares no gate
       names with 1.1. A tap on 1.1's saturation selects can be wrong at the limits: at
       a sum of 32,767 (or -32,768) the clamped and unclamped outputs are
       equal, so synthesis may select the clamp there, and the flag would
       be set by a sum that did not clip.
     - high
     - The patch taps 1.1's own nets, found by query. A select net is used
       only once it is shown exact at 32,767 and -32,768, and otherwise the
       overflow is built from bits 32 to 15 of the sum (about 40 gates). The
       tap points, the gate budget and the slow-corner slack of the tapped
       paths are stated before any mapping.
     - ``make eco12-taps`` (6 of 6 taps proved, and the inclusive forms of
       both selects refuted at 32,767 and -32,768); ``equiv`` and ``rtl`` of
       the whole sign-off run of ``hap12`` (``runs/hap_eco_1_2.rst``); bench
       ``test=rcv_clip`` of 1.2 (both limits and one beyond each), which
       fails on the 1.1 netlist
   * - DR-24
     - A flag in which a clear wins over a clip in the same cycle loses that
       clip. The clear follows the ring's request synchronizer, so no
       sequence at the ports can aim it at a clip's cycle, and the top-level
       bench cannot show the fault. Without a stated time at which a clip
       becomes visible, the bench also cannot judge a read taken during
       synthesis.
     - medium
     - The set wins. A unit bench of the register block drives a clip and a
       clear in one cycle, and fails a block in which the clear wins. The
       specification states that a clip is in ``STATUS`` before its frame is
       counted and before the first ``rcv_valid`` of its samples, and that a
       read while its synthesis runs may show it or not.
     - unit bench of the register block (``tb/unit/regs``, an extra bench of
       ``signoff/hap12.toml``), which fails on a copy in which the clear wins
       (``make -C tb/unit/regs``); bench ``test=rcv_clip`` of 1.2 and every
       ``STATUS`` read of every run against the model
   * - DR-25
     - The flag's flip-flop is a spare of 1.1, whose scan input and scan
       enable are tied low, so no chain holds it. The shift simulation
       passes through all eight chains, and no check reports a functional
       flip-flop outside them, so full scan is lost without a miss.
     - medium
     - The flip-flop joins the nearest ``clk_core`` chain by a metal change:
       one Q-to-scan-input link beside its cluster is broken and the flag
       put between, with its scan enable joined. Shift-mode hold at ff is
       met on both new links. The scan check fails on a functional
       flip-flop outside every chain (the spares excepted).
     - scan check on the 1.2 layout, which fails on the patched netlist
       before stitching (``runs/hap_eco_1_2.rst``); shift-mode hold at ff in
       the whole sign-off run of ``hap12``, +0.107 ns on the flag's scan
       output
   * - DR-26
     - The master writes ``STATUS`` with bit 2 set, and the ring is reset
       before the answer. The core completes the clear and the answer is
       dropped. A new clip then sets the flag, and the master's repeat of
       the write clears it again, so that clip is never reported.
     - medium
     - The interface lists the case among the places where requests meet,
       and the master reads ``STATUS`` after a ring reset before it repeats
       a clear. The integration notes give the rule.
     - bench ``test=ring_reset`` for the block's side, with a memory write
       completed and its answer dropped. No test aims a ring reset at a
       write of ``STATUS``, and the master's rule cannot be tested at the
       ports.

   * - DR-27
     - The free branch of the tree is unpadded as a whole. The port
       registers and the scan chain ends then reach their clock about
       1.07 ns before a mean arrival that moves only about 0.13 ns, beyond
       sign-off's bound of 500 ps, and the port budgets no longer hold.
     - high
     - The port registers and chain ends keep their padding and the mean
       arrival. Only free flip-flops that no port path or chain end reaches
       may go unpadded, and the chip's latency is stated for the new tree.
     - the clocks group of ``signoff run signoff/hap2.toml`` on the first
       2.0 layout (16 of 16 passed); the unpadded trial of
       ``runs/hap2_trials.rst``, which lost setup on hundreds of paths and
       was not taken
   * - DR-28
     - The spare flip-flops of 1.1 have tied clock pins, so they save
       nothing between frames. Their cost is later: a fix by ECO on an early,
       slew-limited leaf starts its scan hop near -0.2 ns of hold at ff,
       beyond what a cluster's two inverters and one buffer repair.
     - medium
     - The spares are placed by the flow in the same clusters and types as
       in 1.1, and the spare report of 2.0 gives each cluster's nearest free
       leaf with its latency and slew, so that a cluster with only an early
       or slew-limited leaf shows.
     - the spare report of the 2.0 layout (``runs/hap2_trials.rst``)
   * - DR-29
     - The idle figure comes from the project's own check, which falls back
       to wires estimated from placement when no extraction is given and
       ignores nets that it cannot match. On the 1.2 activity an estimate
       from placement reads 2.056 mW against 3.005 mW extracted, so a
       missing SPEF alone would meet the 2.00 mW target.
     - medium
     - The check fails without an extraction and on an unmatched net, lists
       the files that it read, and measures 1.2 again in the same run by the
       same script. An estimate is given only on request and never passes.
       The list of open items holds only 2.0's items and the two ``tool:``
       rows.
     - the idle check failing on a missing SPEF and on an activity table
       with one unknown net, and passing 1.2 at 3.005 mW
       (``runs/hap2_breakdown.rst``); ``make check-idle-power-2.0``
   * - DR-30
     - The SRAM wrappers' request pipelines and ``ring_clk`` draw power
       between frames that no layout change reaches. Counted in with the
       tree, they would be promised a saving that no change can give.
     - medium
     - Both are classes of their own in the breakdown, booked at zero
       saving.
     - the breakdown of 1.2 (``runs/hap2_breakdown.rst``): 0.060 and
       0.153 mW
   * - DR-31
     - A second lane of placement and proof in CI, for 2.0 beside 1.0,
       takes CI past its 20-minute aim.
     - medium
     - 2.0's lane replaces 1.0's in CI, and 1.0 stays checked by its
       checksum in ``make signoff``, which was expected to grow to about
       two and a quarter hours and took 83.5 min in the release run of 2.0.
     - CI on a clean clone, with the 2.0 lane (531 s in CI's run of
       47a1138); the release run of 2.0 (``runs/hap_release_2_0.rst``)
   * - GATE-1
     - Enables written as events miss the edge after them. After SYNTH ends,
       ``out_commit`` stays high under a closed ``u_cg_seq``, and the output
       buffer marks both halves full at every later edge; ``rcv_valid``
       rises in an idle cycle; a ring memory access between frames never
       starts.
     - high
     - Each enable is defined by change: high in every cycle in which a
       register behind the gate would take a new value, derived register by
       register. A pulse that is still high keeps its gate open, and the
       sequencer sees ``ring_mem_req`` and ``frame_ready & out_free`` in
       IDLE.
     - ``make proofs-2.1`` for all five gates; ``make proofs-2.1-bad``
       (``out_commit`` and the output's fall taken out, each gives a
       counterexample); the lockstep bench of 1.2 against 2.1
   * - GATE-2
     - ``ready_q`` rises one edge after ``clear_done`` and after a half is
       released. A gate closed by then leaves both microphones stalled for
       good after every core reset or full burst.
     - high
     - The input buffer's enable holds a term for a change of ``ready_q``
       itself, besides the capture and the release.
     - ``make proofs-2.1-bad`` (that term taken out gives a counterexample
       at the third half cycle); the lockstep bench's runs of a sample in
       the first cycle after the clear and of a burst over both halves
   * - GATE-3
     - ``rcv_clip`` as a term of the register block's gate ends at a clock
       pin about 2 ns early, about 1 ns negative at ss.
     - high
     - Only registered terms: the clip stays on the flag's data input, and
       the block's gate opens on the filterbank's gate enable, which the
       RTL asserts covers every clip (``a_clip_while_open``). Synthesis
       builds the enables for the gates' early clock.
     - ``make proofs-2.1`` with that assertion as its one assumption
       (without it, a counterexample on ``rcv_clipped_q``); worst enable
       setup at ss +1.328 ns (``u_cg_in_buf``, from the microphone port)
       in ``make clock-figures-2.1``; sign-off slack of 2.1
   * - GATE-4
     - An OR of the 1.2 load conditions keeps every module gate open,
       because several registers load in every cycle, which every proof
       passes, and idle power ends near 2.10 mW.
     - medium
     - The change rule, a duty check over the workload's idle window, and a
       free set of only the synchronizers and the gates' clock pins.
     - ``make check-gate-duty-2.1`` (0.057% at most) and
       ``make check-gate-duty-2.1-bad`` (an always-open sequencer gate
       fails at 100%); ``make check-idle-power-2.1``
   * - GATE-5
     - A spare rule that takes any leaf of the cluster's clock passes by
       construction, while the 1.2 clip flag needed a clock that runs when
       the filterbank's is gated.
     - medium
     - Each module gate's enable passes an OR whose second input is tied
       low, for a metal-only change. The spare report gives, for each
       cluster, the nearest leaf directly below a module gate, with its
       latency, slew headroom and enable slack, and the 2.0 rule keeps
       running on 2.1 with its figure and open row.
     - ``make spares-report-2.1``; ``make check-spares-2.1`` (2.0 rule,
       listed in ``tb/pending``)
   * - SPEED-1
     - Placement has ideal clocks, so a gate enable reads about 2 ns better
       there than on the real tree (``u_cg_in_buf`` about +0.7 ns placed,
       -1.32 ns after the tree at 10.17 ns), and no tree change can be
       judged at placement.
     - high
     - Each gate's clock pin gets its lead from 2.1-1 as a clock latency at
       placement and in synthesis. Gate enables, port paths and tree changes
       are judged at the clock tree stage at ss and ff, and routing starts
       only when every class reads zero or more there.
     - ``constraints/hap3_gates.sdc``; layout 3.0-1: +0.331 ns placed,
       +0.267 / +0.146 ns at the tree stage, ``u_cg_in_buf`` +0.283 ns at
       sign-off (``runs/hap3_layout.rst``)
   * - SPEED-2
     - The fixed core leaves about 4.9% of synthesized cell area before the
       utilization check fails, and prefix adders in all 20 multipliers
       would cost 14,000 to 38,000 um2.
     - medium
     - An area budget in the plan record, each fix with its area, and
       utilization as a target. The 2.1 synthesis margin (late derate 1.10)
       gave 487,929 um2 and failed the check, so 3.0 synthesizes at the
       sign-off derate and layout repairs the rest.
     - ``make plan-3.0`` (``runs/hap3_plan.rst``, 472,119 um2 at most);
       3.0 netlist 466,938 um2, 45.38% in the utilization check
   * - SPEED-3
     - Where registers move, the function rested on simulation, and a
       product kept one bit too narrow is wrong for one operand pair only
       (the lane's ``mul_high`` needs 24 bits for -32,768 times -128 alone).
     - medium
     - A miter proof of each changed module against its 2.1 form, seen
       failing on a narrowed copy. 3.0 needed no RTL change, so no module
       differs from 2.1.
     - ``make proofs-3.0-modules`` (no module differs) and
       ``proofs-3.0-modules-bad`` (a copy with the product's sum moved into
       the first stage proves; the 23-bit copy fails with both imaginary
       operands at -32,768, a high byte of -128, on the lane's complex
       multiplier cut out of the lane); the
       lockstep bench of 2.1 against 3.0, whose planted 23-bit copy 6 of
       24 runs catch
   * - SPEED-4
     - The 2.1 idle check's fixed bars fail at the faster clock (busy about
       31.9 mW against 27.74 mW) and measure nothing of 3.0 at 12.82 ns.
     - medium
     - The 3.0 idle check runs 3.0 at 10.17 ns with its own bars (15% of
       busy, 2.52 mW) and 2.1 at 12.82 ns in the same run.
     - ``make check-idle-power-3.0`` (3.0 0.766 mW, 2.3% of 33.484 mW;
       2.1 0.537 mW at 12.82 ns in the same run) and its ``-bad`` target
   * - SPEED-5
     - Port paths lose the whole 2.65 ns, so the best on record (+2.904 ns in
       2.0) becomes about +0.25 ns.
     - low
     - A class of the plan record; the specification's budget lines follow
       the period.
     - ``make plan-3.0`` (worst port path +1.009 ns on 2.1-1 at 10.17 ns);
       the specification, section Timing budgets; sign-off slack of 3.0-1
       (every port met, port registers within 192 ps of the mean at ss)
   * - SPEED-6
     - The block's IR share is the specification's 1%, not the
       requirement's 3%, since the block's drop adds to the chip grid's.
     - low
     - The 3.0 limits hold 1% with each SRAM at 6.3 mW, 5 mW scaled by the
       clock.
     - sign-off's IR check of 3.0-1 (0.26%, 4.7 mV)

Mutants that no test can catch
------------------------------

The sign-off mutant check of route-4 leaves five survivors:
three of the 30 mutants drawn over all modules and two of the 20 drawn in
control logic, numbered below as in the check's list. We worked each one
through the RTL and found no sequence at the ports that shows it, so none of
them has a test. Each changes a register that no output, register read or
output timing depends on in the cycles where it differs from the design.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - Mutant
     - Change
     - Why no port shows it
   * - 0
     - ``u_mem_curve``: ``req`` stuck at 1 in ``read_q <= req & ~we``
     - CURVE is never written by the datapath, and a ring write holds ``we``
       high, so the read register is loaded at every edge of the memory's
       gated clock after a read, not only at the third edge after the request.
       The gate is open for three edges after a request, so the extra loads
       take the macro's output at the first two edges of the next request,
       before its data arrives. The compressor takes the word in the cycle
       after the third edge (cycle 93 of its band), and so does the ring
       window (the fourth cycle of its access). CURVE requests are at least 20
       cycles apart, so both see the word that the design gives them.
   * - 10
     - ``!clear_done`` stuck at 0 in ``fbank_gate_en``
     - The filterbank's clock stays stopped through the core reset and the
       memory clear. Every filterbank register that starts an action (state,
       counters, the valid pipelines, the port requests and ``out_we``) has an
       asynchronous reset and needs no clock edge. The registers without reset
       keep their old values instead of idle ones, but each is read only under
       one of those valid bits, after the next frame has written it. The
       register file is written only through ``band_wr_en``, which is low in
       reset and during the clear.
   * - 29
     - lane 0's ``active`` flag is never reset
     - A core reset that meets lane 0 in a slot leaves the flag set, so the
       lane runs one slot from its reset counter once the reset ends, with
       its tap update and delay-line re-reads behind it, about 80 cycles in
       all. This falls inside the 256-cycle clear, where the memories take
       only the clear's requests (``sel_chain`` is low) and the band chain's
       schedule is stopped, so no unit takes the lane's reciprocal request or
       error. The lane then holds the state that every frame leaves it in, and
       the first ``go`` of the next frame restarts it. A flag that starts high
       at power-up behaves the same way.
   * - 95
     - ``state_q == IDLE`` stuck at 1 in ``take``
     - The state machine still leaves only IDLE on a request, but the command
       copies are loaded again in every cycle in which the synchronized
       request is high and the clear is done. The ring node changes its held
       command only when it accepts a frame, which needs ``ack`` and
       ``engaged`` to read low. The core lowers ``engaged`` only in a cycle in
       which it sees the request low, or in a core reset. In a core reset the
       node drops its request within three ring cycles, well inside the
       reset's 320 ns, and accepts nothing until the core is up. The reloads
       therefore always copy the values that were copied on entry to DECODE.
   * - 99
     - lane 1's ``slot_cycle[3]`` cleared instead of held while the lane is
       idle
     - Between the last slot of a frame and the next ``go`` the counter reads
       32 instead of 40. Every use of it in the lane is qualified by
       ``active``, except the addresses that the tap and delay-line ports
       present while they make no request, and ``go`` sets it to 0.

The sign-off run of 2.1-1 draws again, because the 2.1 patch changes the
text of the register block, and leaves six survivors: the five above (as
0, 11, 30, 96 and 100) and one more, numbered as in that run's list. In
2.1 the register block's gate closes while the handshake waits in ACK, so
mutant 96 reloads the command copies in fewer cycles than in 1.x, with the
same values. No mutant of that draw falls in the enables of the 2.1 module
gates, which the lockstep bench's own mutants cover (23 of 23 caught).

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - Mutant
     - Change
     - Why no port shows it
   * - 17 (2.1)
     - ``u_regs.nr_anu`` is never reset
     - The shadow copy is read only by the band chain, which runs only
       after ``FB_OPEN``, and the sequencer raises ``shadow_load`` on the
       edge that enters ``FB_OPEN``, so every frame loads the copy from the
       reset register ``anu_q`` before the chain reads it. A ring read
       returns ``anu_q``, not the copy. After a core reset the clear runs
       first and the next frame loads the copy again.
