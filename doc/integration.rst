Integration notes
=================

The sky130 block is a flat hard macro of 2,576.46 x 1,721.76 um with signal
pins on met2 and met3 along its edges and its supply on met5. These notes
list what the chip around it must provide. The ports, the ring protocol and
the registers are specified in the interface document.

Release 1.1 is the routed layout of 1.0 (route-4) with spare cells and decap
added by an ECO that moved no cell. Figures named after route-4 are those of
1.0. The 1.1 sign-off moved the worst setup slack by 2 ps and hold by less
than 1 ps, and left power, IR drop and every pin where they were.

Release 1.2 adds a receiver clip flag (``STATUS`` bit 2) to the 1.1 layout.
It is made in the metal layers on 18 of 1.1's spare cells, so every cell
keeps its place and the abstract is the same as 1.1's. Release 2.0 is a new
layout of the 1.2 netlist, and release 2.1 a new layout of the 1.2 design
with module clock gates ahead of the free modules, with the same function
and cycle behaviour at every port. Release 3.0 is the 2.1 design laid out
anew for ``clk_core`` at 98.304 MHz (10.17 ns), with the same function,
cycles, pins and abstract. The hand-off views below are written from the
3.0 layout, or from 2.1, 2.0 or 1.2 on request.

Pins and floorplan
------------------

The 94 signal pins sit in four groups, each in the channel or band beside
the logic that serves it. Positions are pin centres measured from the
block's lower left corner, taken from the hand-off abstract of route-4
(``make handoff``).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Side
     - Layer
     - Position (um)
   * - ``mic0_data``, ``mic0_valid``, ``mic0_ready``
     - 18
     - west
     - met3
     - y = 975.5 to 1,067.9
   * - ``mic1_data``, ``mic1_valid``, ``mic1_ready``
     - 18
     - west
     - met3
     - y = 836.7 to 942.8
   * - ``rcv_data``, ``rcv_valid``, ``rcv_ready``
     - 18
     - east
     - met3
     - y = 908.8 to 1,017.6
   * - ``ring_clk``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - 20
     - north, between TAPS_A and TAPS_B
     - met2
     - x = 1,223.8 to 1,241.3
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 20
     - south, between DLY_A and DLY_B
     - met2
     - x = 1,223.8 to 1,348.0

Pin shapes are 0.8 x 0.3 um on met3 and 0.14 x 0.485 um on met2, flush with
the block edge. The block routes signals on met1 to met4 only, and the
abstract closes met1 to met4 over the whole block. The chip may route over
it on met5 only in the 12 um gaps between the block's supply straps.

Supply
------

The block has one supply pair, VPWR and VGND. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. Both nets run as horizontal
met5 straps across the whole width, which are the chip's met5 grid drawn
over the block, and the chip's grid must join them at both the west and the
east ends.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - met5 straps
     - 125, of which 62 VPWR and 63 VGND, 1.6 um wide, each net at a 27.2 um
       pitch, VGND and VPWR alternating every 13.6 um. The lowest VGND strap
       is centred at y = 19.04 um and the lowest VPWR strap at 32.64 um
     - hand-off abstract of route-4
   * - supply pins
     - the whole straps in the abstract, the last 10 um of each strap at the
       west and east edges in the GDS
     - ``make handoff``, the power grid script
   * - inside the block
     - met4 vertical straps, 1.6 um wide at a 27.14 um pitch, over the
       standard cells, and met1 rails. The SRAMs bring their supply up on
       met4, which met5 crosses
     - the power grid script
   * - the block's own static IR drop
     - 3.73 mV on VGND and 3.62 mV on VPWR, at most 0.21% of 1.8 V, worst at
       DLY_B, with every SRAM at 5 mW and the grid fed only at the strap ends
     - sign-off ``ir``, route-4
   * - left to the chip
     - 2.79% of 1.8 V (50.3 mV) per rail, from the supply to the strap ends,
       since the two drops add
     - 3% less the block's 0.21%
   * - power on the workload
     - 71.0 mW at tt, 1.80 V, 25 C over the busy window of a frame, of which
       44.7 mW (63%) is in the SRAMs and is an estimate
     - sign-off ``power``, route-4
   * - standard cells between frames
     - 2.98 mW against 27.60 mW busy (10.8%), typical corner
     - idle power check of ``make signoff`` at 8cbac31

Clocks and resets
-----------------

* ``clk_core`` is 78 MHz (12.82 ns) up to 2.1 and 98.304 MHz (10.17 ns) from
  3.0, and ``ring_clk`` 12.5 MHz or slower, asynchronous to each other. In
  scan shift both are 20 MHz.
* Both resets are active low, asserted asynchronously, and must be held for at
  least 320 ns and four ``ring_clk`` cycles. Each is released inside the block
  through a two-stage synchronizer. The bench's ``min_reset`` run holds them
  for exactly that long, alone and together, and passed in the sign-off run
  of route-4.
* At ss the clock and reset pins present ``clk_core`` 9.5 fF, ``ring_clk``
  10.4 fF, ``rst_core_n`` 3.4 fF and ``rst_ring_n`` 6.9 fF, from the block's
  ss timing view of route-4.
* Port budgets count from the mean clock arrival at the block's registers.
  The chip's clock tree must be balanced to the insertion delay below.

The figures are those of route-4, timed on the extracted wires and the
constraints of its sign-off run from a clean checkout at 8cbac31, without
the 5% OCV derates. With the derates, the ``clk_core`` registers lie 3.48 to
4.14 ns after the pin at ss.

.. list-table:: Insertion delay, min / mean / max (ns)
   :header-rows: 1

   * - Clock pins
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_core``, 10,150 registers
     - 3.666 / 3.793 / 3.945
     - 2.014 / 2.090 / 2.160
     - 1.335 / 1.394 / 1.433
   * - ``clk_core``, 8 SRAMs
     - 3.736 / 3.821 / 3.948
     - 2.036 / 2.089 / 2.151
     - 1.345 / 1.384 / 1.425
   * - ``ring_clk``, 149 registers
     - 1.136 / 1.143 / 1.148
     - 0.644 / 0.649 / 0.652
     - 0.439 / 0.443 / 0.445

The 2.0 layout has a tree of its own, about 0.34 ns shorter at ss than that
of 1.x. The chip's tree must be balanced again to these figures, from ``make
clock-figures-2.0`` on layout 2.0-3 (extracted wires, no derates):

.. list-table:: Insertion delay of 2.0, min / mean / max (ns)
   :header-rows: 1

   * - Clock pins
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_core``, 10,151 registers
     - 3.260 / 3.421 / 3.611
     - 1.775 / 1.849 / 1.941
     - 1.171 / 1.222 / 1.283
   * - ``clk_core``, 58 port registers
     - 3.300 / 3.364 / 3.513
     - 1.778 / 1.823 / 1.908
     - 1.171 / 1.205 / 1.264

The 2.1 layout puts every register but four synchronizer flip-flops behind
a clock gate, and its tree is about 0.24 ns longer at ss than that of 2.0.
The chip's tree must be balanced again to these figures, from ``make
clock-figures-2.1`` on layout 2.1-1 (extracted wires, no derates):

.. list-table:: Insertion delay of 2.1, min / mean / max (ns)
   :header-rows: 1

   * - Clock pins
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_core``, 10,151 registers
     - 3.461 / 3.663 / 3.912
     - 1.876 / 1.984 / 2.092
     - 1.237 / 1.313 / 1.382
   * - ``clk_core``, 58 port registers
     - 3.533 / 3.707 / 3.795
     - 1.903 / 1.998 / 2.034
     - 1.254 / 1.316 / 1.336

The 3.0 tree has the same gates and branches, and the chip drives it at
98.304 MHz. Its port registers sit within 192 ps of the registers' mean at
ss, and the chip must balance its own tree to these figures, from ``make
clock-figures-3.0`` on layout 3.0-1 (extracted wires, no derates):

.. list-table:: Insertion delay of 3.0, min / mean / max (ns)
   :header-rows: 1

   * - Clock pins
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_core``, 10,151 registers
     - 3.735 / 3.958 / 4.203
     - 2.014 / 2.144 / 2.269
     - 1.331 / 1.421 / 1.499
   * - ``clk_core``, 58 port registers
     - 3.766 / 3.876 / 3.956
     - 2.053 / 2.098 / 2.127
     - 1.362 / 1.389 / 1.405

Microphone sources
------------------

The two microphone streams are independent at the ports, but the block pairs
them by sample count. The microphone sources must restart with every
``rst_core_n``, so that the first samples offered on both streams after the
reset are from the same sampling instant. A source that keeps running
through a core reset can leave the streams one sample apart (41.7 us, about
14 mm of sound path) until the next reset, with nothing in the streams to
show it. The block cannot detect a source that kept running, so the chip
must restart the sources itself.

After ``rst_core_n`` rises, ``mic0_ready`` and ``mic1_ready`` stay low for
260 ``clk_core`` cycles (2.6 us at 98.304 MHz): two for the synchronizer
and 256 for the memory clear. The bench's ``test=min_reset`` run in the sign-off of
route-4 measured 260 cycles, and 258 in test mode, where the synchronizer is
bypassed. A restarted source
waits for ``ready`` and loses no sample.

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

The firmware cannot read the receiver samples, so it learns that the
receiver stream saturated from ``rcv_clipped`` (``STATUS`` bit 2). It polls
``STATUS`` over the ring, and when the bit is set it lowers the compressor's
gain curves in CURVE and writes ``STATUS`` with bit 2 set (0x00000004) to
clear it. A clip between the read and the clear is cleared with the one
that was read. The flag keeps its value through a ring reset and is cleared
by a core reset. Releases 1.0 and 1.1 have no flag, and bit 2 reads 0.

A clear is the one register write that cannot simply be repeated. If the
ring is reset before a clear is answered done, the core may already have
performed it, and a repeat would also remove a clip that came since. After
a ring reset the master must read ``STATUS`` first, and repeat the clear
only if bit 2 is still set.

Outside the block, every ring port has 36 ns of the 80 ns ``ring_clk``
period, with a minimum delay of 0 ns. The constraints drive every
input with ``sky130_fd_sc_hd__buf_4`` and load every output with 10 fF. The
chip must stay within those, or time its own load and driver with the
block's timing views, which give the outputs' delay over load.

.. list-table::
   :header-rows: 1

   * - Port
     - The block presents
     - The chip must give
   * - ``ring_in_data``, ``ring_in_sof``
     - 2.8 to 5.1 fF (``ring_in_sof`` 4.3 fF)
     - a driver no weaker than ``buf_4``, and data that changes no earlier
       than the ``ring_clk`` edge that launches it and is settled 36 ns
       after it
   * - ``ring_out_data``, ``ring_out_sof``
     - a ``sky130_fd_sc_hd__buf_1`` output, at most 81.5 fF of load, about
       2.7 ns from the ``ring_clk`` pin at 1 fF and 3.15 ns at 34 fF
     - a load of 10 fF, at most 36 ns from the pin to the capturing
       register, setup included, and no hold requirement past the edge
   * - ``ring_clk``
     - 10.4 fF, the root buffer of the ring tree
     - 80 ns period
   * - ``rst_ring_n``
     - 6.9 fF
     - the minimum length under clocks and resets

Capacitances and the clock-to-output are those of the ss timing view of
``make handoff``, at 1.60 V and 100 C. The tt and ff views are within
0.4 fF. On the routed block the ring inputs have 38.49 ns of setup slack at
ss and 0.153 ns of hold slack at ff beyond the budget, and the ring outputs
41.75 ns and 0.363 ns (sign-off timing of route-4).

Scan
----

Full scan uses eight chains. Each chain holds the flip-flops of one clock.
The chain lengths below are traced through the routed netlist of route-4,
and in 1.2 the receiver clip flag joins chain 0 at position 1175. The 2.0
layout stitches its chains again by placement, with 1,450 flip-flops in
chains 0 to 5, 1,451 in chain 6 and 149 in chain 7, so its chain order
differs from 1.x's and the chip must generate its scan patterns again for
2.0 from ``build/hap2/reports/scan_chains.tsv``. The 2.1 layout stitches
its chains again too, with the same lengths as 2.0 but another order, so
the chip must generate its patterns again for 2.1 from
``build/hap21_layout/reports/scan_chains.tsv``. In shift every clock gate
of 2.1 is open, since ``scan_en`` drives each gate's test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_core``
     - 1,451
   * - 1 to 6
     - ``scan_in[1]`` to ``scan_in[6]``, ``scan_out[1]`` to ``scan_out[6]``
     - ``clk_core``
     - 1,450 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 149

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - functional
     - 0
     - 0
     - 12.82 ns (10.17 ns from 3.0) and 80 ns
     - through the synchronizers
   * - shift
     - 1
     - 1
     - both 50 ns (20 MHz)
     - both held high

In shift every port has a 10 ns budget of the 50 ns period. The reset pins
act directly in test mode, so a reset during shift clears the chains.
The 164 unused spare flip-flops are in no chain. Their scan inputs, scan
enables, data and clock pins are tied low. A spare flip-flop that a fix
uses must join a chain, and the scan check fails on a functional flip-flop
that is in none.
Every clock gate is open while ``scan_en`` is high, and ``scan_out`` is low
whenever ``scan_en`` is low. A capture cycle (``scan_en = 0``,
``test_mode = 1``) is not a constrained mode. ``scan_en`` presents 40.2 fF
at ss, against at most 10.4 fF on any other input, because it feeds the
test enable of every flip-flop and clock gate.

The shift simulation of ``make signoff`` at 8cbac31 passed 256 bits through
each of the eight chains, and sign-off of route-4 gives shift mode +11.17 ns
of setup slack at ss and +0.135 ns of hold at ff.

Estimates
---------

The sky130 SRAM has a typical Liberty view only. Its timing is derated by 10%
at every corner and its power comes from that view, so every figure through
the macros is an estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - half-cycle read path into the read registers, setup at ss
     - +4.565 ns
     - sign-off timing, route-4
   * - hold at the macros' inputs, ff
     - +0.195 ns
     - sign-off timing, route-4
   * - SRAM share of the block's power
     - 44.7 of 71.0 mW
     - sign-off ``power``, route-4
   * - static IR drop
     - 0.21%, with every SRAM at 5 mW
     - sign-off ``ir``, route-4

The IHP reference has slow and fast views of its SRAM, so its figures are not
estimates, but it is timed with ideal clocks and no parasitics.

Spare cells
-----------

The 1.1 layout holds 55 clusters of spare cells, 880 cells in all. Each
cluster has two scan flip-flops without reset (``sdfxtp_1``), one with
asynchronous reset (``sdfrtp_1``), ``mux2_1``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, two
``inv_1``, a ``buf_2`` and a tie cell (``conb_1``). Every input of a cluster,
the flip-flops' clock pins included, is on the tie cell's low output
(``spare_cNN_lo``), and every output is open. Names are ``spare_cNN_TYPE``.

Fifty-two clusters sit at the centres of the registers of a 14 by 9 grid over
the core, one at each of the register block, the ring node and the frame
sequencer. The cluster by the ring node (``spare_c53_*``) is the one for a
``ring_clk`` register. Half of the registers have a spare flip-flop within
70 um and 99% within 157 um. The microphone 1 capture registers are the
farthest, at up to 343 um. The spares join no SRAM fence, so the memories'
port and read registers use the spares at their fences' edges.

A metal-only fix takes these steps:

1. Find the spares with ``flow/nearest_spares.py --def build/hap/eco.def
   --lef ... --instance NAME`` (or ``--point X Y``). It lists the nearest
   unused spare of each type and, for the flip-flops, the nearest clock leaf
   net with its root and the clock gate ahead of it.
2. Clear ``dont_touch`` on the logic spares that the fix uses
   (``set_dont_touch`` is set on them and on the tie cells in ``eco.odb``).
   The flip-flops carry none.
3. Disconnect the used pins from the tie net and connect them to the fix's
   nets. A flip-flop's clock pin joins a leaf net of its register's clock.
   The nearest leaf is behind a clock gate at 51 of 55 clusters, so a
   register that must see every edge needs an ungated leaf.
4. Route the changed nets incrementally (global route in incremental mode,
   then the detailed router) and run sign-off with a frozen table against
   ``eco.def`` that keeps the base layers.

A fix that needs more than a cluster holds, or a cell that no cluster has,
needs a new placement.

The 1.2 flag used this procedure (``flow/eco12.tcl``). It took the flip-flop
and six gates of cluster c21 beside the filterbank's adder, six gates of
cluster c52 by the register block, and five buffers and inverters of
clusters c22, c23, c24 and c54 as repeaters between them. Its flip-flop is
on ``clknet_leaf_22_clk_core``, an ungated leaf, and its taps were proved
equal to the 1.2 function on the 1.1 netlist (``flow/find_nets.py``). The
49 clusters not named here are untouched, and c21, c22, c23, c24, c52 and
c54 keep their other spares.

Decoupling capacitance
----------------------

The whitespace of 1.1 holds 175,324 decap cells (``decap_3`` to
``decap_12``) and 23,319 fill cells in the gaps of one and two sites. From
the kit's cell netlists and the oxide of its transistor models, the decap
is 7.25 nF of gate oxide, and it leaks 0.57 uW at the typical corner. One
cycle of a busy frame draws about 187 pC from the rails, so the decap alone
would give it with a 26 mV (1.4%) drop. The decap lies wherever the
whitespace is. Around the clock gates and the canceller lanes it is about
half the block's average, because the logic there is densest. The
arithmetic is in the ECO's run record. The decap leaves no room for antenna
diodes, so a metal-only fix repairs an antenna miss with a jumper to a
higher layer.

Hand-off views
--------------

``make handoff`` writes the views that the chip takes from the block into
``build/hap3_layout/handoff/``, and those of the IHP reference into
``build/hap3_layout/handoff/ihp/``. It takes them from the 3.0 layout and
builds that first if its inputs have changed. ``HANDOFF_RELEASE=2.1``,
``2.0`` or ``1.2`` writes the views of that release into its layout's folder
instead. The target fails if a view is missing or empty or does not read
back, and last if the abstract differs from 1.2's (from 1.1's for 1.2). A
metal-only ECO must keep every line of it. A new layout may change the pins'
antenna figures, which follow the wiring inside the block, but not the
outline, the pins or the obstructions. The pins of 2.0 and later are fixed at
the shapes of 1.2 before placement, so the pin table above holds for them
too, and the abstract of 3.0 differs from 1.2's only in the antenna figures
of 48 pins.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``hap.gds``
     - The block's layout with the cells and SRAMs merged, each met5 strap
       a pin over its whole length
     - The layout's GDS
   * - ``hap.lef``
     - Abstract: 94 signal pins, VPWR and VGND as the 125 met5 straps,
       met1 to met4 obstructed over the whole block
     - Written from the layout's database, with each met5 strap made a pin
       over its whole length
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
     - The layout's netlist, without taps, decap and fill
     - Copy of the layout's netlist
   * - ``hap_slow.spef``, ``hap_fast.spef``
     - Parasitics at the maximum and minimum extraction rules
     - Copies of the layout's extraction
   * - ``hap_typ.spef``
     - Parasitics at the nominal rules
     - Extracted from the layout's database for the typical view
   * - ``hap_func.sdc``, ``hap_shift.sdc``
     - The constraints that the block was closed with, one file a mode, in
       plain SDC
     - Generated from the committed constraints on the layout's netlist and
       parasitics
   * - ``ihp/hap.v``
     - IHP reference netlist, synthesized at the release's clock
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
several corners loaded every view gets the slow clock-to-output. The layout
is extracted only at the slow and fast corners, so the typical view has an
extraction of its own. The views are timed in functional mode from the
hand-off ``hap_func.sdc`` without its input driving cell, which the views
would otherwise count into every arc. Their setup and hold arcs hold the
block's paths with the constraints' 5% OCV, but the clock-to-output arcs are
written at nominal delay. The chip must therefore derate the block's cell
with its own cell delay derate, as for any other cell, and give it no
check derate. The clock pins carry the tree's insertion delay. ``scan_en``,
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

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also times the block inside a wrapper (``hap_wrap``) that
holds ``hap`` as ``u_hap`` and brings every port out under its own name,
once with the timing view of a corner and once flat from ``hap.v`` and that
corner's parasitics. Both sessions read one plain SDC
(``constraints/hap_wrap_func.sdc``). We made two choices there:

* The port budgets count from the clock edge at the wrapper's own clock
  ports. The block's constraints count from a register clock pin inside it,
  which a view does not have, and which would shift the flat side by the
  insertion delay (3.95 ns on ``clk_core`` at ss).
* The 5% OCV derates are set once and globally, as in the block's own
  constraints. A cell delay derate reaches the view's clock-to-output arcs,
  which are nominal, and never its setup and hold arcs, which already hold
  the derated paths. No check derate is set, so no arc is derated twice.

The reset bounds keep the clock latency, since a view's reset arc holds the
insertion delay to the synchronizers. Every port's setup and hold slack must
agree within 20 ps at ss, tt and ff, and a port timed on one side only fails.
The bound covers the view model's own error (its ``clk_core``
clock-to-output arcs come out up to 13 ps late at ss, also with slew and
load on table points), and stays well below a lost or doubled derate (about
45 ps on the ring outputs at ff). In the hand-off of 1.1 all 82 timed ports
agreed within 12.9 ps at ss, 4.2 ps at tt and 3.1 ps at ff. Shift mode has
no views and is timed flat only. The hold slacks of both sides are negative
(-2.88 ns at ss), because a 0 ns minimum budget counted from the wrapper's
clock port lies ahead of the block's clock tree. The block's own constraints
give +0.135 ns.

At the 3.0 clock the same wrapper also gives negative setup slack at ss,
-2.171 ns at ``rcv_data[10]`` (2.1 at 12.82 ns: +0.501 ns), because the
insertion delay of about 3.9 ns now exceeds what the 5.1 ns output budget
leaves of the 10.17 ns period. Counted from the registers' mean arrival, as
the block's own constraints and sign-off count, every port meets its budget.
The chip must therefore balance its ``clk_core`` tree to the block's
insertion delay (section Clocks and resets) for the 3.0 port budgets to
hold.
