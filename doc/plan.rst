Hearing-aid audio processor: specification
==========================================

The hearing-aid audio processor (``hap``) takes two 16-bit microphone streams
at 24 kHz, splits each into 32 complex subbands, forms one beam from the two
microphones, removes the acoustic feedback from the receiver, applies a
noise-reduction gain and a multiband compressor, and resynthesizes one 16-bit
receiver stream. Audio is processed in frames of eight samples per microphone.
A frame lasts 333.3 us, which is 26,000 cycles of ``clk_core`` at 78 MHz
(32,768 at 98.304 MHz from release 3.0), and the block is busy for about
1,420 of them.

The same RTL is built for two kits. The sky130 build (``sky130_fd_sc_hd``,
eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros) is closed flat to GDS. The
IHP SG13G2 build (eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros) is
synthesized only, as the reference. Only the memory wrapper and the clock-gate
wrapper differ between the kits.

The bit-exact reference model in ``model/`` follows this document. Where the
two disagree, this document is right and the model is corrected. The
document describes releases 1.0 to 3.0, and its change record says what
each adds.

Data flow
---------

We process a frame in four phases, one after the other:

1. Analysis. The eight new samples of each microphone are written into the
   sample history, the 128-sample block of each microphone is windowed and
   folded to 32 points, and each is transformed by a forward 32-point DFT.
   Both spectra are held in a register file.
2. Band chain. For each of the 32 bands in turn, the beamformer, the feedback
   canceller, the noise reduction and the compressor produce one output
   subband. Bands run two at a time, one in each canceller lane.
3. Synthesis. An inverse 32-point DFT of the 32 output subbands, the synthesis
   window and overlap-add give eight output samples.
4. Idle. The datapath clocks are stopped until the next frame. Ring accesses
   to the memories are served only in this phase.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock branch
     - Memories
   * - Input buffer
     - ``hap_in_buf``
     - free
     -
   * - Analysis and synthesis filterbank
     - ``hap_fbank``, ``hap_butterfly``, ``hap_fft_rf``
     - gated, filterbank
     - FBST, COEF
   * - Band chain control
     - ``hap_chain``
     - gated, band chain
     - BAND, CURVE
   * - Beamformer
     - ``hap_bf``
     - gated, band chain
     - BAND
   * - Feedback canceller
     - ``hap_fbc``, ``hap_fbc_lane``
     - gated, band chain
     - TAPS_A, TAPS_B, DLY_A, DLY_B
   * - Noise reduction
     - ``hap_nr``
     - gated, band chain
     - BAND
   * - Compressor
     - ``hap_cmp``
     - gated, band chain
     - CURVE, BAND
   * - Reciprocal
     - ``hap_recip``
     - gated, band chain
     -
   * - Output buffer
     - ``hap_out_buf``
     - free
     -
   * - Sequencer
     - ``hap_seq``
     - free
     -
   * - Register ring
     - ``hap_ring_node`` (``ring_clk``), ``hap_regs``
     - free
     - any, through the sequencer
   * - Wrappers
     - ``hap_sram``, ``hap_clock_gate``, ``hap_sync``, ``hap_reset_sync``
     -
     -

Number formats
--------------

All arithmetic is on two's-complement integers. We use these operators:

* ``asr(x, s)`` is ``floor(x / 2^s)``, an arithmetic shift right.
* ``rnd(x, s)`` is ``asr(x + 2^(s-1), s)`` for ``s >= 1``, rounding half up.
* ``sat(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.
* ``|z|^2`` of a complex word is ``re*re + im*im``, exact. For 16-bit parts it
  is at most ``2^31`` and is held in 32 unsigned bits.

Every intermediate result is exact unless ``rnd``, ``asr`` or ``sat`` says
otherwise. A complex word packs the imaginary part in bits 31:16 and the real
part in bits 15:0. Subband values, samples and window coefficients are 16-bit
(Q1.15 where a fraction is meant). Beamformer weights and canceller taps are
Q2.14.

Reciprocal
~~~~~~~~~~

``recip(P)`` normalizes a 32-bit unsigned power. Every caller passes
``P = min(P0 + 2^16, 2^32 - 1)``, so ``P >= 2^16``.

* ``e`` is the number of leading zeros of ``P`` in 32 bits (0 to 15).
* ``m = floor(P * 2^e / 2^17)``, the top 15 bits, in ``[2^14, 2^15)``.
* ``r = floor(2^29 / m)``, in ``[2^14, 2^15]``, so ``r`` needs 16 unsigned bits.

``1/P`` is then about ``r * 2^(e - 46)``. ``hap_recip`` is one shared,
pipelined divider.

Normalized step
~~~~~~~~~~~~~~~

The beamformer and the canceller adapt by the same normalized step. For a
complex correlation ``G`` (components of 33 bits), a reciprocal ``(r, e)`` and
a step shift ``mu`` (0 to 15)::

    step(G, r, e, mu) = rnd(rnd(G, 16) * r, 16 + mu - e)   for each component

and the coefficient ``c`` becomes ``sat(c + step, 16)`` in each component.
``16 + mu - e`` is at least 1. Both shifts round, because a floor in either
biases every step down by half a unit, and in a quiet band the weights then
drift far from zero.

Log and exponent
~~~~~~~~~~~~~~~~

``log2q(q)`` of a 32-bit unsigned ``q`` is 0 for ``q = 0``, otherwise
``k * 256 + f``, where ``k`` is the position of the leading one (0 to 31) and
``f`` is the eight bits just below it (zeros below bit 0). It is Q5.8 and lies
in 0 to 8191.

``exp2g(g)`` of a Q8 gain ``g`` in ``[-2048, 1023]`` gives a Q4.12 unsigned
linear gain. With ``i = asr(g, 8)`` and ``mant = 256 + (g mod 256)``, it is
``mant * 2^(4+i)`` for ``i >= 0`` and ``floor(mant * 16 / 2^(-i))`` otherwise.
The largest value is 65,408.

Analysis
--------

The frame index ``f`` counts frames since the end of the last core reset,
modulo 16. It advances when synthesis ends.

Sample history
~~~~~~~~~~~~~~

FBST words 0 to 127 hold the sample history as ``{mic1, mic0}``. The eight new
samples ``i = 0..7`` of frame ``f`` are written to word ``(8f + i) mod 128``.
Block sample ``n = 0..127`` of the 128-sample block ending with the newest
sample is at word ``(8f + 8 + n) mod 128``, ``n = 127`` being the newest.

Window and fold
~~~~~~~~~~~~~~~

COEF word ``n`` (0 to 127) holds ``{g[n], h[n]}``, the synthesis window in bits
31:16 and the analysis window in bits 15:0. For each microphone ``m`` and point
``p = 0..31``::

    acc    = sum over j = 0..3 of h[p + 32j] * x_m[block sample p + 32j]
    z_m[p] = sat(rnd(acc, 15), 16)

Transform
~~~~~~~~~

COEF words 128 to 143 hold the twiddles ``T[i]`` for ``i = 0..15``, nominally
``exp(-j 2 pi i / 32)`` in Q1.15. The 32-point transform works in place on
``A[0..31]``, loaded in bit-reversed order (``A[k] = in[bitrev5(k)]``), in five
stages ``s = 0..4``. Stage ``s`` has span ``h = 2^s``. For each group start
``base = 0, 2h, 4h, ...`` and each ``j = 0..h-1``, with ``w = T[j * (16 >> s)]``
(its conjugate in the inverse transform, negated exactly in 17 bits)::

    a = A[base + j]
    b = A[base + j + h]
    t.re = rnd(w.re * b.re - w.im * b.im, 15)
    t.im = rnd(w.re * b.im + w.im * b.re, 15)

and in each component:

* forward: ``A[base + j] = sat(asr(a + t, 1), 16)`` and
  ``A[base + j + h] = sat(asr(a - t, 1), 16)``;
* inverse: ``A[base + j] = sat(a + t, 16)`` and ``A[base + j + h] = sat(a - t, 16)``.

The result is ``A[k]`` in natural order. The forward transform of
``z_m`` (imaginary parts zero) gives the spectrum ``X_m[b]``, ``b = 0..31``.
The forward transform scales by 1/32, and the inverse does not scale. The 80
butterflies of a transform run on one pipelined complex butterfly,
``hap_butterfly``, with the stages separated by enough idle cycles that a
stage never reads an element that the previous stage has not written.

Band chain
----------

Every band ``b = 0..31`` is processed with the parameters of the frame (see
the interface). BAND word ``8b + i`` holds the band's state:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
     - Format
   * - 0
     - beamformer weight ``w``
     - complex Q2.14
   * - 1
     - reference microphone power ``P1``
     - 32-bit unsigned
   * - 2
     - speech power ``S``
     - 32-bit unsigned
   * - 3
     - noise power ``N``
     - 32-bit unsigned
   * - 4
     - compressor level ``L``
     - Q5.8 in bits 15:0, bits 31:16 zero
   * - 5
     - previous output ``O``
     - complex
   * - 6
     - canceller reference power ``Pu``
     - 32-bit unsigned
   * - 7
     - spare, never read or written by the datapath
     -

Beamformer
~~~~~~~~~~

With ``X0 = X_0[b]`` and ``X1 = X_1[b]``::

    P1' = P1 + asr(|X1|^2 - P1, ap)
    Y   = sat(X0 - rnd(w * X1, 14), 16)              (complex product, exact)
    G   = Y * conj(X1)
    (r, e) = recip(P1' + 2^16)
    w'  = sat(w + step(G, r, e, mu_b), 16)           if bf_adapt, else w

``w'`` and ``P1'`` are written back.

Feedback canceller
~~~~~~~~~~~~~~~~~~

The reference of band ``b`` is its own output ``O`` of the previous 16 frames.
``u_1`` is the previous frame's output, taken from BAND word 5 before it is
overwritten. The delay line of band ``b`` is in bank ``b mod 2`` (DLY_A or
DLY_B) at words ``16 * (b div 2) + slot``, where a frame's output is kept in
slot ``(frame index) mod 16``. In frame ``f``:

1. ``u_old``, the output of frame ``f - 17``, is read from slot ``(f + 15) mod 16``.
2. ``u_1`` is written over it.
3. ``u_k`` for ``k = 2..16`` is read from slot ``(f - k) mod 16``.

Then::

    Pu'  = Pu + pw(u_1) - pw(u_old)          pw(u) = asr(|u|^2, 4)
    acc  = sum over k = 1..16 of w_k * u_k   (complex, each part in a 40-bit accumulator)
    E    = sat(Y - rnd(acc, 14), 16)
    (r, e) = recip(Pu' + 2^16)
    w_k' = sat(w_k + step(E * conj(u_k), r, e, mu_f), 16)   if fbc_adapt, else w_k

Tap ``w_k`` of band ``b`` is word ``16 * (b div 2) + k - 1`` of bank ``b mod 2``
(TAPS_A or TAPS_B). ``Pu'`` is written to BAND word 6. The accumulator cannot
overflow 40 bits. ``Pu`` is at most ``2^31``, since it is exactly the sum of
the 16 ``pw`` terms.

Note that the canceller has no decorrelation stage. Its reference is the
band's own output one to 16 frames back, and the 4x oversampled subbands of
speech are correlated over several frames, so the taps also learn to predict
the wanted signal. On the closed-loop workload of the model (96 frames,
feedback path 6 dB below unity at its peak) the canceller takes only 1.7 dB
off the feedback with ``mu_f = 9``, and with ``mu_f = 6`` or less it adds
feedback. Users should keep ``mu_f`` at 9 or above.

Noise reduction
~~~~~~~~~~~~~~~

::

    pe  = |E|^2
    S'  = S + asr(pe - S, as)
    N'  = N + asr(pe - N, and)   if pe < N
    N'  = N + asr(pe - N, anu)   otherwise
    (r, e) = recip(S' + 2^16)
    ratio = min(32767, asr(asr(N', 16) * r, 15 - e))
    G   = max(gfloor, 32767 - ratio)                  Q1.15 unsigned
    Z   = sat(rnd(G * E, 15), 16)

``S'`` and ``N'`` are written back.

Compressor
~~~~~~~~~~

CURVE word ``8b + seg`` holds segment ``seg`` of band ``b``'s gain curve as
``{slope, gain}``, both signed 16-bit, gain in Q8 of log2 amplitude::

    lg  = log2q(|Z|^2)
    L'  = L + asr(lg - L, aatt)   if lg > L
    L'  = L + asr(lg - L, arel)   otherwise
    seg = L' div 1024
    gl  = clamp(gain + asr(slope * (L' mod 1024), 10), -2048, 1023)
    O   = sat(rnd(exp2g(gl) * Z, 12), 16)

``L'`` is written to BAND word 4 and ``O`` to BAND word 5. ``O`` is the band's
input to synthesis.

Synthesis
---------

The inverse transform of the 32 band outputs gives ``v``, and ``r[p]`` is the
real part of ``v[p]``. FBST words 128 to 255 hold the overlap-add state as
signed 32-bit words. For ``n = 0..127``, with ``a = 128 + (8f + n) mod 128``::

    c   = rnd(g[n] * r[n mod 32], 15)
    acc = sat(ola[a] + c, 32)
    n < 8:  output sample n = sat(acc, 16), and ola[a] = 0
    n >= 8: ola[a] = acc

The eight output samples of frame ``f`` go to the receiver in order.

Receiver clip flag
~~~~~~~~~~~~~~~~~~

``STATUS`` bit 2, ``rcv_clipped``, is a sticky flag that is set when a
receiver sample leaves synthesis saturated. For an output sample
(``n < 8``) it is set when ``ola[a] + c`` lies outside -32,768 to 32,767,
that is when ``sat(acc, 16)`` differs from ``acc``. A sum of exactly 32,767
or -32,768 does not set it, and 32,768 or -32,769 does. The sums of
``n >= 8`` are written back as overlap-add state and never set it, whatever
their value.

The overlap-add starts in the cycle after the inverse transform issues its
last butterfly. It issues sample ``n`` in its cycle ``2n`` and forms the sum in cycle ``2n + 8``, and
the flag is set at the ``clk_core`` edge that ends that cycle. The same edge
loads the sample into the filterbank's output register, and the output
buffer takes it one edge later. Synthesis ends at least 240 cycles after the
last output sample's edge, and only then is the frame counted and its
samples offered to the receiver. A clip is therefore in ``STATUS`` before
the frame is counted and before the first ``rcv_valid`` of that frame's
samples. A read of ``STATUS`` while that frame's synthesis runs may show it
or not.

The flag is cleared by a ring write to ``STATUS`` with bit 2 set (write one
to clear) and by the core reset. The other bits of ``STATUS`` ignore
writes, and the write is answered done as before. A clip in the cycle of a
clear wins, so that no clipped sample goes unreported. After a clear the
flag therefore shows whether a clipped sum has been formed since the
clear's own cycle, that cycle included. The ring reset alone leaves the
flag as it is, and the flag changes neither stream.

We clear the flag by a write and not by a read, because a ring reset during
a read drops its answer (interface, Where requests meet), and a flag cleared
by that read would be lost. A clear is not idempotent either. If the ring
is reset during a write of ``STATUS``, the core completes the clear and the
answer is dropped, and a repeat of the write clears the flag again and
loses a clip that came between the two. After a ring reset the master must
therefore read ``STATUS`` before it repeats a clear.

Frame sequence and cycle budget
-------------------------------

A frame starts when all of these hold:

* the sequencer is idle and the memory clear after reset is done;
* both microphones have eight samples in the same half of the input buffer;
* a half of the output buffer is free, and the frame reserves it;
* no ring memory access is granted or waiting. When a ring memory access and a
  frame become ready in the same cycle, the access goes first.

Waiting for an output half counts as idle, so ring accesses go on while the
receiver holds ``rcv_ready`` low. At frame start the parameter registers are
copied into their shadow copies. The frame ends when synthesis has written its
eight samples into the output buffer. The frame latency is counted from the
cycle in which the later microphone's eighth sample is accepted to the cycle in
which the frame's first output sample is valid on ``rcv_data``, with
``rcv_ready`` high. The limit is 4,000 cycles.

.. list-table:: Cycle budget with two lanes
   :header-rows: 1

   * - Phase
     - Cycles
   * - copy 8 samples, window and fold both microphones
     - about 140
   * - two forward transforms
     - about 200
   * - band chain, 16 slots of 40 cycles and the pipeline fill
     - about 700
   * - inverse transform, window and overlap-add, bound by the FBST port
     - about 370
   * - total
     - about 1,420 (2,060 with one lane)

When a second frame's samples complete while a frame is running (a burst from
the source), that frame waits and its latency is about 2,840 cycles with two
lanes. With one lane it is about 4,120, over the limit, so one lane is only
accepted for sources that never burst.

Canceller lanes and the tap schedule
------------------------------------

``LANES`` sets the number of canceller lanes (1 or 2). Each lane spends 40
cycles on a band (a slot). Lane ``l`` takes bands ``2s + l`` in slot ``s`` when
``LANES = 2``, and the single lane takes every band in turn when ``LANES = 1``.
Three lanes would need 440 cycles per frame, but two tap banks of 512 accesses
each cannot serve that, so three are excluded.

A band reads its 16 taps and 16 references in the first half of its slot and
writes its 16 updated taps back afterwards. With ``LANES = 2`` a lane's
consecutive bands share one tap bank, so reads and write-backs alternate: band
``b + 2`` reads its taps on even cycles 0 to 30 of its slot, while band ``b``
writes its taps on odd cycles from cycle 3 of that slot (cycle 43 of its own).
Band ``b``'s last tap product is at cycle 34 of its slot, so its first
write-back follows its last product by 9 cycles. Two rules are asserted in the
RTL:

* the accumulate loop, a 40-bit add with its clear mux, closes in one cycle;
* a band's first tap write-back comes at most 10 cycles after its last tap
  product.

Memories
--------

All eight memories are 256 words of 32 bits, single-port in use. A memory
request presented to ``hap_sram`` in cycle ``c`` is registered at the macro
(edge ``c + 1``), taken by the macro at edge ``c + 2`` and, for a read, held in
the read register from edge ``c + 3``. The read register sits next to the
macro, because sky130 read data arrives after the falling edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Select
     - Contents
     - Cleared after core reset
   * - ``u_mem_fbst``
     - 0
     - sample history (0-127), overlap-add state (128-255)
     - yes
   * - ``u_mem_coef``
     - 1
     - windows (0-127), twiddles (128-143)
     - no
   * - ``u_mem_curve``
     - 2
     - compressor curves, band x 8 segments
     - no
   * - ``u_mem_band``
     - 3
     - band state, band x 8 words
     - yes
   * - ``u_mem_taps_a``, ``u_mem_taps_b``
     - 4, 5
     - canceller taps, bands b mod 2 = 0 and 1
     - yes
   * - ``u_mem_dly_a``, ``u_mem_dly_b``
     - 6, 7
     - canceller delay lines, same banks
     - yes

COEF words 144 to 255 are not used by the datapath. The sequencer clears the
four state memories in 256 cycles after the core reset ends, all in parallel.

Clocks, resets and test
-----------------------

``clk_core`` (78 MHz, 12.82 ns; 98.304 MHz, 10.17 ns from release 3.0)
clocks everything but the ring node.
``ring_clk`` (12.5 MHz or slower, and it may stop between frames) is
asynchronous to it. In shift mode both are 20 MHz scan clocks.

Clock gating
~~~~~~~~~~~~

The filterbank and the band chain each have a unit clock gate, which the
sequencer opens one cycle before the unit starts and closes after it is done.
The filterbank's gate also opens for each band output that the chain writes
into its register file, and both unit gates are open during the core reset and
the memory clear, so that every gated register sees a clock edge in reset.
Each SRAM has a gate of its own, shared with its port and read registers,
which is open from a request until its read register has been loaded. It opens
for any client: a unit, the clear, or a ring access. The sequencer, the port
registers of the block, the sample buffers, the register file of the ring
window, the reset synchronizers and the handshake stay on the free branch.
Synthesis adds register-level gates below the unit gates. Every gate is the
kit's test-enabled cell (``sky130_fd_sc_hd__sdlclkp``, ``sg13g2_slgcp_1``) with
its test enable from ``scan_en``, so every gate is open in shift.

In 2.1 the free modules get module gates of their own, ahead of the gates
that synthesis infers in them. Only the two flip-flops of the core reset
synchronizer, the two of the ring window's request synchronizer and the
clock pins of the gates stay on the free clock.

.. list-table:: Module gates of 2.1
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
   * - ``u_cg_seq``
     - the sequencer
     - the phase is not IDLE, a ring request, a frame ready with an output
       half free, or any pulse, select or ring counter still high
   * - ``u_cg_in_buf``
     - the input buffer, with the capture registers at the pins
     - a sample offered while ready, a captured sample, ``ready`` about to
       change, or a half released
   * - ``u_cg_out_buf``
     - the output buffer and the receiver's output register
     - a write, a commit, a reservation, a sample taken into the output
       register, or the output's fall after the receiver takes it
   * - ``u_regs.u_cg_regs``
     - the register block but its request synchronizer
     - a step of the handshake, the first edge after a core reset, a shadow
       load, or the filterbank's gate enable, which covers a receiver clip
   * - ``u_cg_mem``
     - the eight SRAM gates and the wrappers' request pipelines
     - either unit selected, the clear, the ring window's go, or a request
       pipeline not yet empty

Each enable is high in every cycle in which some register behind the gate
would take a value other than the one it holds. A register that follows
its event by an edge (``out_commit``, ``ready``, ``rcv_valid``) keeps its
gate open by its own state, not by the event. Every term comes from a
register or an input port, because a gate's clock pin arrives about 2 ns
before the registers at ss. The receiver clip is set by deep logic in the
filterbank, so it stays on the flag's data input, and the register block's
gate opens on the filterbank's gate enable instead, which the RTL asserts
covers every clip. The core reset and the memory clear keep every module
gate open, and shift opens them all. Each module gate's enable passes an OR
cell whose second input is tied low, so that a metal-only change can open
the gate for a new function.

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each must be
held low for at least 320 ns and at least four ``ring_clk`` cycles, which
also covers every ``clk_core`` synchronizer and pipeline.

A core reset alone:

* clears the datapath, the sequencer, both sample buffers and the registers
  (back to their defaults), and then clears the four state memories. COEF and
  CURVE keep their contents;
* holds ``mic0_ready``, ``mic1_ready`` and ``rcv_valid`` low until the clear is
  done. Samples held in the buffers are lost;
* is seen by the ring node, which answers every frame addressed to it with
  "core in reset" until the core reset ends, and "busy" during the clear. An
  access that was outstanding is dropped, and its request is withdrawn.

A ring reset alone clears the ring node and its side of the handshake and
stops the ring output (``ring_out_sof`` and ``ring_out_data`` are low). The
core is not affected. A core access that was under way completes with the
values that the ring side had loaded, and its result is dropped. After its
reset the ring node accepts no access until the core's side of the handshake
reads idle.

The core's microphone sources must restart together with every core reset: the
first samples offered on the two streams after the clear are from the same
sampling instant. The block cannot detect a source that kept running.

Crossings
~~~~~~~~~

Registers cross between ``ring_clk`` and ``clk_core`` only through the 4-phase
handshake of the ring window. ``req`` and ``ack`` pass through two-stage
synchronizers. The held command, address, write data and read-return
registers are not reset, so an access whose request has reached the far side
completes with the values that it carried. The core also returns two levels
through synchronizers: ``core_up``, low while the core is in reset, and
``engaged``, high from the core's first sight of ``req`` until its ``ack`` has
fallen. The synchronizer of ``engaged`` is not cleared by the ring reset.

Test
~~~~

Full scan uses eight chains. Chains 0 to 6 are balanced over the ``clk_core``
registers and chain 7 holds the ``ring_clk`` registers. No chain mixes clocks
or ends on a synchronizer's first stage. Chains are stitched by placement after
synthesis. The RTL declares ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` and drives ``scan_out`` low. In ``test_mode`` the reset
synchronizers are bypassed, so the reset ports act directly.

Modes: ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift``
(``scan_en = 1``, ``test_mode = 1``).

Floorplan, power grid and clock structure
-----------------------------------------

The floor is dominated by the eight macros (479.78 x 397.5 um each,
1,525,700 um2 in all), so the logic sits in one middle band between a north
and a south row of macros, and every signal runs in the channels and the
band. We size the core from the synthesized netlist of the frozen RTL.

Outline
~~~~~~~

Utilization counts standard cells and macros over the core, as the flow's
``CORE_UTILIZATION`` does. With 450,140 um2 of synthesized cells:

* core area = (450,140 + 1,525,700) / 0.45 = 4,390,800 um2;
* at 1.5:1 the core is 2,566.3 x 1,710.9 um, and the die, with a 5 um
  margin, 2,576.5 x 1,721.8 um;
* a row of four macros takes 1,919.1 um, which leaves 647.2 um for three
  channels and two outer gaps of 129.3 um each, over the 60 um minimum;
* each row sits about 18 um inside the core edge (15 um at least, rounded so
  that the macro's top edge is 0.8 um above a multiple of 6.9 um, where the
  router reaches its pins), and the strip between the row and the edge is a
  placement blockage that carries the ties of port 1;
* the middle band is 1,710.9 - 2 x (397.5 + 18.4) = 879 um high.

.. list-table:: Macro placement
   :header-rows: 1

   * - Row
     - Orientation
     - West to east
   * - north, pins facing south
     - R0
     - COEF, TAPS_A, TAPS_B, CURVE
   * - south, pins facing north
     - MX
     - FBST, DLY_A, DLY_B, BAND

The filterbank's memories (COEF, FBST) are at the west end beside the
microphone pins, the canceller banks in the middle, and CURVE and BAND at the
east end with the receiver pins. The ring pins sit on the north edge between
TAPS_A and TAPS_B, and the clock, reset and scan pins on the south edge
between DLY_A and DLY_B. Each SRAM wrapper's port and read registers are
fenced within 60 um of the macro's port-0 pins.

Timing budgets
~~~~~~~~~~~~~~

* The SRAM read data leaves the macro after the falling edge, so the path
  into the read register has half a cycle (6.41 ns) less the macro's
  clock-to-data, the 10% derate on the typical-only view and the 0.4 ns
  uncertainty. Placed with ideal clocks it had 4.32 ns of slack at BAND, the
  farthest macro from the clock pin. This figure is an estimate.
* A microphone input has 12.82 - 5.8 - 0.4 = 6.6 ns from the pin to its
  capture register, and the receiver output 12.82 - 5.1 - 0.4 = 7.3 ns from
  its register to the pin. The ring ports have 80 - 36 - 0.4 = 43.6 ns.
* Budgets count from the mean clock arrival at the registers, so the
  registers at each interface must lie within 2% of the period (256 ps) or
  300 ps of the mean; they are placed next to their pins.

Release 3.0 runs ``clk_core`` at 98.304 MHz (10.17 ns), four times the usual
24.576 MHz audio master clock, so a frame of eight samples lasts 32,768
cycles and the 1,390 busy cycles take 14.1 us instead of 17.8 us. The port
delays, the ring clock, the shift clock and the uncertainties stay in ns, so
every budget above loses the whole 2.65 ns:

* The SRAM read path has half a cycle of 5.085 ns.
* A microphone input has 10.17 - 5.8 - 0.4 = 3.97 ns from the pin to its
  capture register, and the receiver output 10.17 - 5.1 - 0.4 = 4.67 ns from
  its register to the pin. The ring ports keep 43.6 ns.
* The held words of the ring window are bounded to one core period,
  10.17 ns.
* The interface registers must lie within 2% of the period (203 ps) or
  300 ps of the mean.

Power grid
~~~~~~~~~~

Cells take their supply from met1 rails, joined by met4 vertical straps over
the standard-cell area. The chip's met5 grid is drawn over the block as
horizontal VPWR and VGND straps, which join the met4 straps and the SRAMs'
met4 supply strips and carry the block's supply pins at their west and east
ends. Signals use met1 to met4 only.

The specification allows a static drop of 3% per rail (54 mV at 1.8 V), with
each active SRAM at 5 mW. The block's drop adds to that of the chip grid
above it, so we keep the block itself below 1% and leave the rest to the chip.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters at the south edge centre and feeds one tree with a skew
bound of 0.25 ns. The two unit gates and the eight SRAM gates sit near the
root, and their branches are balanced with the free branch, which carries
the sequencer, the sample buffers, the ring window's core side and the
synchronizers. ``ring_clk`` enters at the north edge and clocks only the ring
node. The constraints are read again after the tree, so that the port budgets
count from the registers' real mean arrival.

In 2.0 the tree keeps this structure and the same bound, and its leaf
clusters hold up to 30 sinks. The free side of the tree is the part that
runs between frames: it reaches the clock pins of the 136 gates that sit on
the free clock (the two unit gates, the eight SRAM gates and 126 gates that
synthesis infers on the free registers) and of 86 flip-flops that no gate
reaches. Those sinks lie in two clusters, the input buffer near the
microphone pins and the sequencer, register block and output buffer near
the centre, and at the eight SRAMs, whose request pipelines sit in the
wrappers' fences. Fuller leaf clusters need fewer leaf drivers and less
padding to reach them, at a clock slew of at most about 120 ps at the
typical corner, which leaves room for a tap by an ECO under the 150 ps
limit. The port registers and the scan chain ends keep the mean arrival of
all registers, as sign-off requires.

In 2.1 the free side reaches only the clock pins of the seven unit and
module gates and four synchronizer flip-flops. The input buffer's gate is
fixed beside the trunk in the middle of the core, so the free clock no
longer runs to the west edge, and the gated clock runs there only while a
sample is taken. The port registers are now gated leaves, balanced with the
other registers.

Power between frames
~~~~~~~~~~~~~~~~~~~~

Between frames every gate is closed but those of the free modules that
serve a sample or a ring access, so the block draws only the free side of
the ``clk_core`` tree, the clock pins of the gates and free flip-flops,
``ring_clk`` and leakage. The free side of the tree is most of it (2.16 mW
of 3.005 mW in 1.2), and most of that is the switching of the wires that
reach the free sinks, since they lie far apart. 2.0 lowers the idle figure
to 2.655 mW against a target of 2.00 mW (idle check of layout 2.0-3). The
remaining saving lies in the free sinks themselves and needs an RTL change,
a module-level gate ahead of the free modules' inferred gates, which 2.0
does not make and 2.1 makes. With the module gates of 2.1 the free side
reaches seven gates and four flip-flops through 14 buffers, and layout
2.1-1 draws 0.537 mW between frames against 25.335 mW busy (idle check of
layout 2.1-1).

RTL freeze
----------

The RTL is frozen at commit 9f012e3 with ``LANES = 2``. The outline above is
sized from its synthesized netlist. A later change to the RTL needs a reason
from a report, a review or a failing test, and gets the same review as the
plan.

The receiver clip flag of release 1.2 is the one change to the RTL since the
freeze. Its reason is a need of the system's firmware, which must learn that
the receiver stream saturated and cannot read the samples. Its plan was
reviewed as the plan of the block was (design review, DR-22 to DR-26). The
frozen RTL in ``rtl/`` stays as it is, so that make still rebuilds the 1.0
and 1.1 layouts bit for bit. The change is a patch, ``eco/rtl_1_2.patch``,
which make applies to a copy of the RTL in the build folder, and it is made
on the spare cells of the 1.1 layout by an ECO in the metal layers.

Change record
-------------

Release 1.0 is the routed layout of the frozen RTL. Release 1.1 adds spare
cells and decap to that layout and changes no function.

Release 1.2 adds ``rcv_clipped`` in ``STATUS`` bit 2 (see Receiver clip
flag). The system's firmware had no way to learn that the receiver stream
saturated, since it cannot read the samples. It now polls the flag over the
ring and lowers the compressor's gain curves when it is set. Both streams,
every other register and the ring protocol are as in 1.1.

In 1.0 and 1.1, ``STATUS`` bit 2 reads 0, and a write to ``STATUS`` changes
nothing and is answered done.

Release 2.0 is a new layout of the 1.2 netlist, with the same function,
outline, pins, macro places and power grid as 1.2 and a clock tree that
draws less power between frames (see Clock structure and Power between
frames). Its scan chains are stitched again by placement, so their order
differs from 1.2's.

Release 2.1 changes the clock gating of the 1.2 RTL only (see Clock
gating): module clock gates ahead of the sequencer, both sample buffers,
the register block and the memories, laid out anew with the outline, pins,
macro places and power grid of 1.2. Both streams, every register and the
ring protocol are as in 1.2, cycle for cycle. Its scan chains are stitched
again by placement.

Release 3.0 is the 2.1 design at 98.304 MHz (see Timing budgets): the same
RTL, synthesized and laid out anew for 10.17 ns with the outline, pins, macro
places and power grid of 1.2. Both streams, every register and the ring
protocol are as in 2.1, cycle for cycle, so a frame's processing delay is
1,390 cycles, 14.1 us. Its scan chains are stitched again by placement.
