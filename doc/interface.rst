Interface of the hearing-aid audio processor
============================================

The block has three streams on ``clk_core`` (two microphones in, the receiver
out), a byte-wide register ring on its own clock, and the scan ports. Every
input is captured by a register next to its pin, and every output is driven by
a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Reset value
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
   * - ``rst_core_n``
     - in
     - 1
     - async, active low
     - south
     -
   * - ``mic0_data``, ``mic1_data``
     - in
     - 16
     - ``clk_core``
     - west
     -
   * - ``mic0_valid``, ``mic1_valid``
     - in
     - 1
     - ``clk_core``
     - west
     -
   * - ``mic0_ready``, ``mic1_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - 0
   * - ``rcv_data``
     - out
     - 16
     - ``clk_core``
     - east
     - 0
   * - ``rcv_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - 0
   * - ``rcv_ready``
     - in
     - 1
     - ``clk_core``
     - east
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     -
   * - ``rst_ring_n``
     - in
     - 1
     - async, active low
     - north
     -
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     -
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     - north
     -
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - north
     - 0
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - north
     - 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - south
     -
   * - ``scan_in``
     - in
     - 8
     - scan
     - south
     -
   * - ``scan_out``
     - out
     - 8
     - scan
     - south
     - 0

Microphone streams
------------------

A sample is accepted at a rising edge of ``clk_core`` where ``micN_valid`` and
``micN_ready`` are both high. The two streams are independent. Each microphone
has 16 entries in two halves of eight. ``micN_ready`` is registered. It is
high in a cycle when the microphone held at most 14 samples, counting the one
in the capture register, before the edge that began the cycle, so with
``valid`` held high a microphone fills all 16 entries. A half is taken by a
frame when both microphones have filled it, and it is free again once the
analysis has copied it.

When both halves of a microphone are full, its ``ready`` stays low until a
frame copies one of them. The other microphone's stream is not held back until
its own buffer is full. A source that runs ahead by more than eight samples is
therefore held back by ``ready``, and no sample is lost or repeated.

The microphone sources must restart with every core reset, so that the first
samples offered on both streams after the reset are from the same instant.
The block cannot detect a source that kept running.

Receiver stream
---------------

``rcv_valid`` and ``rcv_data`` come from the output register. A sample is
transferred at an edge where ``rcv_valid`` and ``rcv_ready`` are both high,
and ``rcv_ready`` loads the next sample into the output register in the same
cycle, so with ``rcv_ready`` held high a frame's eight samples leave in eight
consecutive cycles. ``rcv_valid`` never falls without a transfer, except by a
core reset. A frame starts only when it can reserve a free half of the output
buffer. A half is free again once its last sample has been loaded into the
output register. A receiver that stops for longer than a frame holds back the
frames, and then the microphones, and never loses a sample. Ring accesses go on
meanwhile.

Register ring
-------------

The ring carries frames of eight bytes on ``ring_in_data``, with
``ring_in_sof`` high on the first byte. The node delays every byte by one
``ring_clk`` cycle. A frame that is not addressed to the node, or that is cut
short by a new ``ring_in_sof``, passes through unchanged and causes no access.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7:4
     - node address; this node answers to 1
   * - 0
     - 3
     - 1 = write, 0 = read
   * - 0
     - 2
     - 1 = memory window, 0 = register
   * - 0
     - 1:0
     - zero
   * - 1
     - 2:0
     - memory select (memory window), otherwise zero
   * - 2
     - 7:0
     - word address in the memory, or register address
   * - 3 to 6
     -
     - data, most significant byte first
   * - 7
     -
     - status, sent as zero by the master

The node writes the status byte of every frame addressed to it:

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0x01
     - done
     - this access is complete; a read carries its data in bytes 3 to 6
   * - 0x02
     - busy
     - the access is under way, was just accepted, or another access is outstanding
   * - 0x04
     - core in reset
     - the core is in reset; nothing was accepted and any outstanding access is dropped

Bytes 3 to 6 of a read are replaced by the read data only when the status is
done, and are otherwise passed through. A write is never changed except for its
status byte. The node decides whether a read carries its data when byte 3
arrives, and frees itself only when a done status byte leaves. A repeat of a
completed read that is cut short after byte 3 therefore carries the read data
in the bytes that passed, and the access stays complete until a repeat
reaches its status byte.

The master sends an access and repeats the same frame until it is answered
done. A frame is the same when bytes 0 to 2 are equal and, for a write, bytes 3
to 6 too. The node holds one access at a time:

* A frame equal to the outstanding access, once it has completed, is answered
  done and frees the node.
* Any frame while an access is outstanding is answered busy, the repeat of the
  outstanding access itself while it is under way included.
* A frame with the node free is accepted and answered busy. It is not accepted
  while the core's side of the handshake is still engaged, for example after a
  ring reset.
* Every frame while the core is in reset is answered core in reset.

Register accesses complete within a few ``clk_core`` cycles after the request
reaches the core, so a repeat that the master sends after it has seen the
answer to the accepting frame is answered done, unless a reset comes between.
Memory accesses wait until the sequencer is idle, which can take up to a
frame's processing time (about 1,420 cycles, 14.4 us at 98.304 MHz; 2,060
cycles with one lane). During the memory clear after a core reset every
access is answered busy. A frame that finds the node free then is accepted
and performed once the clear is done.

Registers
~~~~~~~~~

Registers are 32 bits wide. A write takes effect in the register at once, and
the datapath uses a shadow copy taken at the start of each frame, so a frame
never sees a register change in mid-frame. A change that needs several writes
can be split by a frame start. A read returns the register, not its shadow.
Reads of unused addresses return zero. Writes to them, to ``ID`` and to
``FRAMES`` are ignored. All are answered done.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - read
     - 0x48415031
     - 0x48415031
   * - 0x01
     - ``CTRL``
     - read/write
     - 0 ``bf_adapt``, 1 ``fbc_adapt``
     - 0x00000003
   * - 0x02
     - ``BF``
     - read/write
     - 3:0 ``mu_b``, 11:8 ``ap``
     - 0x00000304
   * - 0x03
     - ``FBC``
     - read/write
     - 3:0 ``mu_f``
     - 0x00000004
   * - 0x04
     - ``NR``
     - read/write
     - 3:0 ``as``, 7:4 ``anu``, 11:8 ``and``, 30:16 ``gfloor``
     - 0x10000162
   * - 0x05
     - ``CMP``
     - read/write
     - 3:0 ``aatt``, 7:4 ``arel``
     - 0x00000041
   * - 0x06
     - ``STATUS``
     - read, bit 2 write one to clear
     - 0 clear done, 1 frame in progress, 2 ``rcv_clipped``, 15:8 frames
       processed (low 8 bits)
     - bit 2 is 0
   * - 0x07
     - ``FRAMES``
     - read
     - frames processed since the core reset
     - 0

Unused bits read as zero.

``rcv_clipped`` is set when a receiver sample leaves the synthesis
filterbank saturated, as the specification defines under Receiver clip
flag. A write to ``STATUS`` with bit 2 set clears it, and the other bits of
``STATUS`` ignore writes. The write is answered done like any other. A clip
in the cycle of a clear leaves the flag set. The core reset clears the flag,
and the ring reset leaves it as it is. In releases 1.0 and 1.1 bit 2 reads 0
and a write to ``STATUS`` changes nothing.

A frame's clip is set in its synthesis, so after the later microphone's
eighth sample of the frame has been accepted and while bit 1 is high. It is
in ``STATUS`` before bits 15:8 count the frame and before the first
``rcv_valid`` of that frame's samples. A read of ``STATUS`` returns all its
bits as they were in one ``clk_core`` cycle, which comes after the node has
accepted the read and before it answers done. Whether a read must show a
frame's clip therefore follows from its own bits:

.. list-table::
   :header-rows: 1

   * - The read shows
     - The frame's clip in bit 2
   * - bits 15:8 counting the frame
     - shown, unless a clear was taken after it
   * - bit 1 high, bits 15:8 one short of the frame (it is in progress)
     - shown or not
   * - any other value
     - not shown

Memory window
~~~~~~~~~~~~~

A memory access reads or writes one 32-bit word of the memory given by the
select (0 FBST, 1 COEF, 2 CURVE, 3 BAND, 4 TAPS_A, 5 TAPS_B, 6 DLY_A,
7 DLY_B). It waits until the sequencer is idle, so it never meets a datapath
access. A write to a state memory changes the state that the next frame uses.
COEF and CURVE must be loaded before the first frame for the output to mean
anything, and ``FBC`` written with ``mu_f`` of 9 or more, since its reset
value adds feedback.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring memory access while a frame runs
     - Busy until the frame ends, then performed before the next frame starts.
   * - Ring memory access and a frame ready in the same cycle
     - The access goes first; the frame starts after it.
   * - Register write in mid-frame
     - Takes effect in the register at once and in the datapath from the next frame.
   * - Second ring access while one is outstanding
     - Answered busy; nothing is accepted.
   * - Ring access during the receiver's stall
     - Performed; waiting for an output half counts as idle.
   * - Core reset during a ring access
     - The ring node answers core in reset, drops the access and lowers its
       request. After the core's reset and clear, a repeat of the access is
       accepted as new. A write may or may not have been performed. The node
       sees a core reset up to four ``ring_clk`` edges after ``rst_core_n``
       falls. A repeat of a completed read whose byte 3 reaches the node
       before then is still answered done with the data read before the
       reset, and an access accepted then is dropped.
   * - Ring reset during a ring access
     - The core completes the access with the values loaded before the reset,
       and the result is dropped. The node accepts the next access only after
       the core's side is idle: about two ``ring_clk`` cycles after the core
       finishes an access that it had taken, and for a memory access that
       waits for a frame, after that frame ends.
   * - A clip and a clear of ``rcv_clipped`` in the same ``clk_core`` cycle
     - The flag stays set.
   * - Clear of ``rcv_clipped`` in mid-frame
     - Takes effect at once, since ``STATUS`` has no shadow. A clip of the
       running frame that is formed after the clear sets the flag again. A
       clear answered done before the later microphone's eighth sample of
       the frame is accepted leaves that frame's clip to be shown, and one
       accepted after the first ``rcv_valid`` of the frame's samples removes
       it. A clear between the two may do either.
   * - Core reset with ``rcv_clipped`` set
     - The flag is cleared. The first read after the reset and clear returns
       bit 2 as 0, unless a frame has clipped since.
   * - Ring reset during a read of ``STATUS``
     - The core completes the read and the answer is dropped. The flag is
       unchanged, and a repeat returns it as it is then.
   * - Ring reset during a write of ``STATUS`` with bit 2 set
     - Once the request has reached the core, the core completes the clear
       and the answer is dropped. A repeat is a new access and clears the
       flag again, losing a clip that came between the two. After a ring
       reset the master must read ``STATUS`` before it repeats a clear, and
       repeat it only if bit 2 is still set.
   * - Both microphones against back-pressure
     - Each stream stops on its own ``ready``; samples are neither lost nor repeated.
   * - Receiver stalled for longer than two frames
     - Frames wait for a free output half; then the input buffers fill and
       ``ready`` falls. No sample is lost.

Resets and their minimum length
-------------------------------

Both resets are asserted asynchronously. ``ring_clk`` may run at 12.5 MHz or
slower and may stop between frames. Each reset lasts at least 320 ns and at
least four ``ring_clk`` cycles. Each is released through a two-stage
synchronizer, so the logic behind a port leaves reset at the second rising
edge of its clock after the reset pin rises.

* A ring frame whose first byte arrives within three ``ring_clk`` edges after
  ``rst_ring_n`` rises may be dropped (the synchronizer decides which edge
  releases the node): it is then neither answered nor forwarded with its start
  flag, so the master sees no answer and repeats it. A frame that starts at the
  fourth edge or later is answered (busy or core in reset) according to the
  core's state.
* After ``rst_core_n`` rises, ``mic0_ready``, ``mic1_ready`` and the ring
  accesses are held off for the synchronizer and the 256 cycles of the memory
  clear, about 260 cycles. A sample offered in the first cycle after the
  reset ends is not accepted, since ``ready`` is low.
* In ``test_mode`` the synchronizers are bypassed and the reset pins act
  directly. Apart from the reset bypass, ``test_mode`` changes no function.
