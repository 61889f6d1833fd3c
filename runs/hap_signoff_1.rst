Whole sign-off runs
===================

We ran ``signoff run signoff/hap.toml -j 8 --record`` once, on the layout
that ``make final`` built at f990873 (scan outputs gated by ``scan_en``), in
both modes at ss, tt and ff. It took 38 minutes. Every check of the design
passed. The run still ended in FAIL, because three rows of the pending list
had nothing left under them, and sign-off asks for such rows to be removed::

    FAIL  electrical   19 of 20 items passed, 288 s
            fail pending/port_buffers: nothing fails under the pending row hap:electrical:port_buffers: remove the row
    FAIL  mutants      2 of 3 items passed, 2096 s
            fail pending/all: nothing fails under the pending row hap:mutants:all: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hap:record: remove the row
    SIGNOFF FAIL hap (not signed off): 27 passed; failed: mutants, electrical, record; not applicable: frozen, rebuilt, levels, faults

The port-buffer row dated from route-1, before every port got a buffer, the
mutant row from before the better tests, and the record row from before this
run wrote ``runs/signoff.csv``. We removed all three.

.. list-table:: Main figures (report.json)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss 1.60 V 100 C
     - +1.362 ns
   * - hold slack, ff 1.95 V -40 C
     - +0.135 ns
   * - clock skew, latency at ss
     - 0.279 ns, 3.79 ns
   * - port skew
     - 0.152 ns
   * - clock slew at tt
     - 104.6 ps
   * - power on the workload's busy window, of which SRAMs
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.73 mV)
   * - router violations, DRC markers
     - 0, 0
   * - utilization
     - 49.7%
   * - mutants, control mutants
     - 90%, 90%
   * - lines, branches covered
     - 99.3%, 99.1%

The setup report at ss opens with the core reset's recovery into the SRAM
wrappers' port registers, with 4.82 ns to spare. The worst setup path is in
the ``clk_core`` group, at +1.362 ns, and is shown in the closure review of
route-4 with the other worst paths::

    Startpoint: u_rst_core.stage2_q$_DFF_PN0_
    Endpoint: u_mem_dly_a.csb_q$_DFF_PP1_
                                            4.8190   slack (MET)

Notes from the run that mark what was left out:

* The SRAM's timing and power rest on its typical-only view, so slack
  through the macros, the power and the IR drop are estimates.
* ``rtl`` proved 30,538 of 31,389 compare points. The other 851, in the band
  chain's shared multiplier, rest on 20,000 random cycles.
* Both ``equiv`` and ``rtl`` compare with ``scan_en = 0`` and
  ``test_mode = 0``; shift is covered by ``make check-scan``.
* Crossings were not searched in shift mode, and density was not checked by
  DRC.

Second run
----------

With the three rows removed (4f64ab9), we ran
``signoff run signoff/hap.toml -j 8`` again on the same layout, without
``--record``, so that the record check compared the figures against the
first run's. It took 36 minutes::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup and hold slack, power and IR drop were the same as in the first run.
The IHP reference has no layout, so it is judged by
``--only lock,design,bench,size`` (PARTIAL, all four passed) and
``--early`` on its netlist, and its slack by ``make timing-ihp``.

From a clean checkout
---------------------

We then ran ``make signoff`` in a fresh clone of 8cbac31 with an empty
build folder. It synthesized both kits, laid out the block to GDS, proved
the final netlist equal to the RTL, timed the IHP reference, ran the
sign-off command on both configurations and ran the project's checks, in
about 40 minutes. Every step passed::

    SIGNOFF PASS hap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL hap_ihp (not signed off): 6 passed; not run: gatesim, equiv, ...
    SIGNOFF PARTIAL hap_ihp (not signed off): 4 passed; not applicable: placement; ...
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS idle power: idle 2.981 mW against busy 27.600 mW, 10.8% against 15% (final.def, extracted parasitics, typical corner)
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10299 flip-flops)
    signoff: every step passed

The rebuilt layout gave the same recorded figures as the first run, within
the record check's 2%. The IHP runs are partial by design: the reference has
no layout, so only lock, design, bench, size, coverage and mutants, and the
early checks of its constraints, apply to it.
