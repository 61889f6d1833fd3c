Release run 1.0
===============

We cloned commit b0301ba into a fresh folder with an empty build folder and
ran, in sequence, ``make signoff``, ``make handoff`` and
``signoff run signoff/hap.toml --release``. Every step passed. The whole run
took 72 minutes of wall time on 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``
     - every step passed
     - 34.8 min
   * - ``make handoff``
     - every view written and read back
     - 8.0 min
   * - ``signoff run signoff/hap.toml --release``
     - SIGNOFF PASS hap
     - 29.6 min

The flow rebuilt route-4 exactly: the synthesized netlist and the final DEF
have the same content as in the closure review (``final.def`` sha256
b7657959...). Only the GDS differs from the earlier runs, in its supply pin
shapes. The lines that close each step::

    SIGNOFF PASS hap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL hap_ihp (not signed off): 6 passed; not run: gatesim, equiv, ...
    SIGNOFF PARTIAL hap_ihp (not signed off): 4 passed; not applicable: placement; ...
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS idle power: idle 2.981 mW against busy 27.600 mW, 10.8% against 15% (final.def, extracted parasitics, typical corner)
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10299 flip-flops)
    signoff: every step passed
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Figures
-------

From the ``--release`` run's report. The figures equal those of
``runs/signoff.csv``, so the file was not recorded again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss
     - +1.362 ns
   * - hold slack, ff and ss
     - +0.135 ns, +0.553 ns
   * - setup slack, shift, ss
     - +11.173 ns
   * - clock latency and skew at ss
     - 3.793 ns, 0.279 ns
   * - power, of which SRAMs (estimate)
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.73 mV)
   * - die area (goal at most 4,436,100 um2)
     - 4,436,046 um2
   * - utilization
     - 49.7%
   * - synthesized cells
     - 41,037
   * - mutants, control mutants
     - 90%, 90%
   * - lines, branches covered
     - 99.3%, 99.1%

Hand-off
--------

``make handoff`` wrote these files into ``build/hap/handoff/`` and read each
back. The plain constraints gave every port's slack within 0.73 ps of the
committed constraints at ss, tt and ff (bound 5 ps), and the abstract's 96
pins and 219 shapes equalled the GDS's.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``hap.gds``
     - 108,835,236
   * - ``hap.lef``
     - 48,509
   * - ``hap.v``
     - 7,848,286
   * - ``hap_ss_100C_1v60.lib``, ``hap_tt_025C_1v80.lib``, ``hap_ff_n40C_1v95.lib``
     - 211,270, 248,410, 248,808
   * - ``hap_slow.spef``, ``hap_typ.spef``, ``hap_fast.spef``
     - 85,421,600, 83,472,677, 80,578,819
   * - ``hap_func.sdc``, ``hap_shift.sdc``
     - 6,151, 4,660
   * - ``ihp/hap.v``
     - 7,262,820
   * - ``ihp/hap_func.sdc``, ``ihp/hap_shift.sdc``
     - 4,125, 3,344
   * - ``ihp/hap_timing.rpt``
     - 1,458

Failed or not run
-----------------

Nothing failed. Not run, or judged in part only:

* ``hap_ihp`` gets ``--only lock,design,bench,size,coverage,mutants`` and
  ``--early``, since the reference has no layout. Its slack row stays in
  ``signoff/pending`` as a ``tool:`` row: tried again with the command's
  version 1.6d, ``--only slack`` still stops with "the configuration has no
  files.odb". ``make timing-ihp`` stands in, and the reference still misses
  hold (-0.681 ns at slow, -0.290 ns at fast on the SRAM inputs, -0.026 ns at
  fast on the port capture registers), which a layout of that kit must
  repair.
* Every figure through the sky130 SRAM rests on its typical-only view and is
  an estimate.
* The timing views were not compared with flat timing of the block in a
  chip, and the hand-off constraints were read in OpenSTA only.
