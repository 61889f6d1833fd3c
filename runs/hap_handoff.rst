Hand-off views
==============

We rebuilt the hand-off with ``make handoff`` at acc9f44 on the current
final layout, the one that the last whole sign-off run judged. The earlier
views had three gaps: the constraints sourced the sign-off command's
port-budget helper, the abstract and the GDS pinned the supply straps
differently, and the IHP reference was not part of the hand-off.

Constraints
-----------

The hand-off SDCs were copies of the committed files, which source
``/opt/signoff/sdc.tcl`` and call ``at_mean_arrival`` to set each port
budget against the mean clock arrival. A chip team without that helper
could not read them. ``flow/handoff_sdc.tcl`` now reads the committed file
once on the final netlist with the ss, tt and ff parasitics loaded together,
so that the helper picks the register nearest the mean at all three corners,
and then runs the file again with every SDC command written out as plain
text. Tcl variables, the kit test and ``{*}$core`` disappear, and the
comments stay where a command follows them::

    handoff_sdc: clk_core counts from u_in_buf.g_mic[1].entry_q[1][13]$_DFFE_PP_/CLK
    handoff_sdc: ring_clk counts from u_ring_node.data_q[30]$_DFFE_PP_/CLK
    set_input_delay -clock clk_core -reference_pin [get_pins {u_in_buf.g_mic[1].entry_q[1][13]$_DFFE_PP_/CLK}] -max 5.8 [get_ports {mic*_data* mic*_valid}]

Sign-off times each corner in a session of its own, where the helper picks a
different register at each corner (``u_fbank.z1[8]`` at ss,
``u_chain.u_fbc.g_lane[0].u_lane.s2_0[24]`` at tt and ``u_chain.u_nr.e_q[0]``
at ff in the sign-off run from a clean checkout of 8cbac31). The read-back times the hand-off file and the
committed file at each corner in separate sessions on the same netlist and
parasitics, and compares every port's worst setup and hold slack. One file a
mode is enough, because the register picked over all corners stays within a
picosecond of each corner's own pick:

.. list-table:: Largest port-slack gap against the committed constraints, setup / hold
   :header-rows: 1

   * - Reference pin
     - ss
     - tt
     - ff
   * - picked over ss, tt and ff (hand-off)
     - 0.02 / 0.02 ps
     - 0.73 / 0.66 ps
     - 0.73 / 0.66 ps
   * - sign-off's ss pick, used at every corner
     - 0.98 / 0.89 ps
     - 12.6 ps
     - 14.7 ps

The bound is 5 ps. The hand-off figures were the same in both modes. The worst port slacks
in functional mode were +3.353 ns setup at ss (``rcv_ready``) and +0.144 ns
hold at ff.

check_setup reports two findings for the committed constraints, which the
read-back accepts and requires of the hand-off too: ``rst_core_n`` and
``rst_ring_n`` have no input delay, because a maximum delay bounds them, and
the eight SRAMs' ``clk1`` is unclocked, because their second port is tied
off.

Supply pins
-----------

The layout pins each met5 strap at its west and east ends only (a 10 um pin
and a 1.6 um square at each end, 500 shapes for 125 straps), and the GDS
inherited that, while the abstract made each strap a pin over its whole
length. We kept the abstract's form, because the chip's router must see the
whole strap as metal of its net. ``flow/pin_shapes.py`` now widens every
met5 pin shape to the drawn strap under it and labels each strap once at
each end. A KLayout comparison of the GDS before and after, layer by layer
in the top cell, found differences only on the pin and label layers::

    72/5: xor area 0.00 um2, 0 polygons; texts 252 -> 250
    72/16: xor area 511292.00 um2, 125 polygons; texts 0 -> 0

Sign-off's DRC and LVS on the new GDS
(``signoff run signoff/hap.toml --only drc,lvs -j 2``) passed::

    PASS  drc          3 of 3 items passed, 984 s
    PASS  lvs          10 of 10 items passed, 1357 s

``flow/compare_abstract.py`` then compares the abstract with the GDS::

    compare_abstract: hap 2576.46 x 1721.76 um, 96 pins with 219 shapes (met2 40, met3 54, met5 125) in build/hap/handoff/hap.lef, 96 pins in build/hap/handoff/hap.gds

While we wrote this, we found that KLayout ends with status 0 when a script
raises ``SystemExit`` with a message, so a fault in the pin step had passed
silently. The step now exits with a number.

IHP reference
-------------

``build/hap/handoff/ihp/`` now holds the reference netlist, its two SDCs
and the report of ``make timing-ihp``. The SDCs count from the clock edge,
since the reference has no tree, and name ``sg13g2_buf_4`` as the driver.
At slow and fast their port slacks equal the committed constraints' (gap
0.00 ps), and the netlist links with no unresolved cell::

    read_reference_report: build/hap/handoff/ihp/hap_timing.rpt, 55035 cells, constraints/hap_func.sdc: slow setup +3.534, recovery +11.021, removal +0.778, hold -0.681 ns; fast setup +6.469, recovery +11.834, removal +0.284, hold -0.290 ns

Hold into the IHP SRAMs is still negative, as before, and left to a layout
of that kit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - hand-off SDCs
     - copies that source the helper
     - plain SDC, 43 and 32 commands
   * - port slacks against the committed constraints
     - not compared
     - within 0.73 ps at ss, tt and ff
   * - met5 pin shapes in the GDS
     - 500, at the strap ends
     - 125, one per strap
   * - abstract against the GDS
     - not compared
     - 96 pins and 219 shapes equal
   * - IHP views
     - none
     - netlist, two SDCs, timing report

Checks seen to fail
-------------------

Each check was run once on a bad input and failed:

* a hand-off SDC whose clk_core reference was ``u_mem_dly_a.csb_q``: 122 of
  162 slacks off at ff, the largest 43 ps;
* a hand-off SDC without the ``-max 5.1`` line of ``rcv_ready``:
  ``rcv_ready max slack none against 6.048134``;
* a hand-off SDC that sources the helper:
  ``source is not a plain SDC command``;
* the GDS from before the change: ``the met5 pin shape
  (2574860,861440;2576460,863040) has the labels []``;
* an abstract with one met3 pin 30 nm taller:
  ``mic0_data[0]: ... abstract only [('met3', 0, 998430, 800, 998760)]``;
* a GDS with ``rcv_valid`` relabelled, through ``make handoff``:
  ``rcv_ready_x is in the GDS only`` and ``rcv_valid is in the abstract
  only``;
* an IHP netlist with one cell renamed: ``1 instances have no cell in the
  libraries``;
* an IHP report without its fast hold row, and one whose verdict line was
  changed: ``no slack for fast hold``, ``line 31 is not understood``.

Notes
-----

* ``flow/layout.mk`` is part of the floorplan's key, so the change to its
  GDS rule and the move of the hand-off rules into ``flow/handoff.mk`` make
  the next ``make final`` redo the layout. We ran
  ``make -o build/hap/final.odb handoff`` on the cached layout instead, with
  the old views removed first.
* The DRC and LVS run used two jobs, not three, so that the read-back could
  run beside it within three threads.
* The timing views were not compared with flat timing of the block, and the
  hand-off SDCs were read only in OpenSTA.
