Integration notes
=================

The sky130 block is a flat hard macro of 2,576.46 x 1,721.76 um with signal
pins on met2 and met3 along its edges and its supply on met5. These notes
list what the chip around it must provide. The ports, the ring protocol and
the registers are specified in the interface document.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``mic0_*``, ``mic1_*``
   * - east
     - ``rcv_*``
   * - north, between TAPS_A and TAPS_B
     - ``ring_clk``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
   * - south, between DLY_A and DLY_B
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

The block routes signals on met1 to met4 only. The chip may route over it on
met5 only where its own VPWR and VGND straps are not.

Supply
------

The block's VPWR and VGND pins are horizontal met5 straps across the whole
width, and the chip's met5 grid must join them at both the west and east
ends. The block's own static drop, fed from those ends, is 0.21% of 1.8 V
with every SRAM active at 5 mW. The chip's grid adds its own drop, and the
two together must stay within 3% per rail.

Clocks and resets
-----------------

* ``clk_core`` is 78 MHz and ``ring_clk`` 12.5 MHz, asynchronous to each
  other. In scan shift both are 20 MHz.
* Both resets are active low, asserted asynchronously, and must be held for at
  least 320 ns. Each is released inside the block through a two-stage
  synchronizer.
* Port budgets count from the mean clock arrival at the block's registers
  (about 3.4 to 4.1 ns after ``clk_core`` at the slow corner, about 1.1 to
  1.2 ns after ``ring_clk``). The chip's clock tree must allow for this
  insertion delay at the pins.

Microphone sources
------------------

The two microphone streams are independent at the ports, but the block pairs
them by sample count. The microphone sources must restart with every
``rst_core_n``, so that the first samples offered on both streams after the
reset are from the same sampling instant. A source that keeps running
through a core reset can leave the streams one sample apart (41.7 us, about
14 mm of sound path) until the next reset, with nothing in the streams to
show it.

Receiver
--------

With the receiver taking samples at the audio rate, the output buffer holds
up to two frames. A receiver that stops for longer than that holds back the
frames and then the microphones, and no sample is lost. Ring accesses go on
meanwhile.

Register ring
-------------

The ring master must load COEF (windows and twiddles) and CURVE (compressor
curves) through the memory window before the first frame, and repeat every
frame until it is answered done. After a core reset, the registers return to
their defaults and COEF and CURVE keep their contents. A frame started within
three ``ring_clk`` edges after the ring reset's release may get no answer,
and the master must then repeat it.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold
1,450 ``clk_core`` flip-flops each and chain 7 the 149 ``ring_clk`` ones.
Shift needs ``scan_en = 1`` and ``test_mode = 1``, which also bypasses the
reset synchronizers, so both resets must be held inactive during shift.
``scan_out`` is low whenever ``scan_en`` is low.

Estimates
---------

The sky130 SRAM has a typical Liberty view only. Its timing is derated by 10%
at every corner, and its power is taken as 5 mW when active, so every figure
through the macros (the half-cycle read path, the block's power and its IR
drop) is an estimate.

Hand-off views
--------------

``make handoff`` writes the views that the chip takes from the block into
``build/hap/handoff/``, and those of the IHP reference into
``build/hap/handoff/ihp/``. It builds the final layout first if its inputs
have changed, and fails if a view is missing or empty or does not read back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``hap.gds``
     - The block's layout with the cells and SRAMs merged, each met5 strap
       a pin over its whole length
     - The final GDS
   * - ``hap.lef``
     - Abstract: 94 signal pins, VPWR and VGND as the 125 met5 straps,
       met1 to met4 obstructed over the whole block
     - Written from the final database, with each met5 strap made a pin over
       its whole length
   * - ``hap_ss_100C_1v60.lib``
     - Timing view at ss, 1.60 V, 100 C
     - Slow cells and slow extraction
   * - ``hap_tt_025C_1v80.lib``
     - Timing view at tt, 1.80 V, 25 C
     - Typical cells and typical extraction
   * - ``hap_ff_n40C_1v95.lib``
     - Timing view at ff, 1.95 V, -40 C
     - Fast cells and fast extraction
   * - ``hap.v``
     - Final netlist, without taps and fill
     - Copy of the final netlist
   * - ``hap_slow.spef``, ``hap_fast.spef``
     - Parasitics at the maximum and minimum extraction rules
     - Copies of the final stage's extraction
   * - ``hap_typ.spef``
     - Parasitics at the nominal rules
     - Extracted from the final database for the typical view
   * - ``hap_func.sdc``, ``hap_shift.sdc``
     - The constraints that the block was closed with, one file a mode, in
       plain SDC
     - Generated from the committed constraints on the final netlist and
       parasitics
   * - ``ihp/hap.v``
     - IHP reference netlist, synthesized at 78 MHz
     - Copy of the synthesized netlist
   * - ``ihp/hap_func.sdc``, ``ihp/hap_shift.sdc``
     - The reference's constraints, one file a mode, in plain SDC with IHP
       cells
     - Generated from the committed constraints on the reference netlist
   * - ``ihp/hap_timing.rpt``
     - Setup, recovery, removal and hold of the reference at slow and fast,
       with ideal clocks
     - ``make timing-ihp``

We write each timing view in a session of its own, with that corner's cell
library, the SRAM's typical view and the corner's parasitics, because with
several corners loaded every view gets the slow clock-to-output. The final
stage extracts only the slow and fast corners, so the typical view has an
extraction of its own. The views are timed in functional mode from the
hand-off ``hap_func.sdc`` without its input driving cell, which the views
would otherwise count into every arc. They keep the constraints' derates,
and their clock pins carry the tree's insertion delay. ``scan_en``,
``test_mode`` and ``scan_out`` have no arcs, so scan shift at the chip must
be timed flat from the netlist, the parasitics and ``hap_shift.sdc``.

Note that the view generator leaves out path exceptions given with ``-to``
or ``-through``. The only such exceptions are those between ``clk_core`` and
``ring_clk``, and every port in the views is timed against one clock only,
so they touch no arc of the views.

Supply pins
~~~~~~~~~~~

The abstract and the GDS pin each met5 strap over its whole length, and the
GDS labels each strap at its west and east ends. The chip's grid joins the
straps at those ends, and the labels name the net there for the chip's LVS.
The chip's router must see each strap as metal of its net along its whole
length, which a pin gives and an end pin with an unobstructed middle does
not. The abstract obstructs no met5, so the chip may route met5 over the
block between the straps.

Constraints
~~~~~~~~~~~

The hand-off constraints are plain SDC, with the comments and written
reasons of the committed files, and need neither the sign-off helper nor
any other Tcl. Each port budget counts from the clock arrival at one
register clock pin (``-reference_pin``), the pin whose arrival lies nearest
the mean of its clock's registers at ss, tt and ff together. Sign-off picks
such a pin for each corner in a session of its own, and a different one at
each corner. In the hand-off run, port slacks with the hand-off pin stayed
within 0.73 ps of the committed constraints' at every corner, so one file a
mode serves them all, while the pin that sign-off picks at ss alone was
15 ps off at ff. The IHP reference has no clock tree, so its budgets count
from the clock edge.

Read-back
~~~~~~~~~

The target reads the views back before it passes. Each OpenSTA session
holds one corner.

.. list-table::
   :header-rows: 1

   * - Views
     - Read in
     - Must give
   * - ``hap.lef``
     - OpenROAD
     - a block of 2,576.46 x 1,721.76 um, signal pins on met1 to met4 only,
       a power and a ground pin on met5 only, met1 to met4 closed over the
       whole block and met5 open
   * - ``hap.lef`` and ``hap.gds``
     - KLayout
     - the same outline, and every pin with the same name, layers and
       shapes, each pin shape of the GDS carrying exactly its net's label
   * - each ``.lib`` with ``hap.v``
     - OpenSTA
     - one cell whose ports are the netlist's and the abstract's, with setup,
       hold, clock-to-output and insertion arcs, and the same ports timed at
       every corner
   * - ``hap_func.sdc``, ``hap_shift.sdc`` with ``hap.v`` and the SPEF of
       ss, tt and ff
     - OpenSTA, without the helper
     - plain SDC commands only, every port's worst setup and hold slack
       within 5 ps of the committed constraints' in a session of their own,
       and the same check_setup findings (the resets' missing input delay and
       the SRAMs' tied-off second clock, nothing else)
   * - ``ihp/hap.v`` and its SDCs at slow and fast
     - OpenSTA, without the helper
     - no unresolved cell, and the same as above with equal slacks
   * - ``ihp/hap_timing.rpt``
     - Python
     - the handed-off netlist, a slack for every check at both corners and
       a pass

Not checked: the views' arcs against flat timing of the block in the chip.
