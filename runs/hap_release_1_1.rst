Release run 1.1
===============

We cloned commit 1f9f7d9 into a fresh folder with an empty build folder and
ran ``make signoff``, then ``make handoff`` and ``signoff run
signoff/hap_eco.toml --release``. The flow rebuilt both layouts exactly:
``final.def`` has sha256 b7657959... as in 1.0, and ``eco.def`` 57f0952a...
as in the recorded ECO run (``runs/hap_eco_1_1.rst``).

``make signoff`` did not pass. At 1f9f7d9 it ran the 1.0 and 1.1 sign-off
runs side by side, and a CI run of the same commit shared the machine for
its first 40 minutes (load average 28 on 15 cores). In both sign-off runs
the gate-level simulation of ``test=workload`` gave no verdict within its
20-minute limit, so ``gatesim`` failed and the other gate-level tests were
not run::

    FAIL  gatesim      15 of 20 items passed, 2958 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    FAIL  gatesim      17 of 20 items passed, 3455 s     (hap_eco)

Every other check that finished passed in both runs: lock, design, size,
structure, crossings, bench, coverage, mutants, equiv, rtl, lvs, placement,
grid, macros, antenna, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc and routing, and frozen for ``hap_eco``. Both
proofs of the layouts' netlists against the RTL passed. We stopped the run
once both had failed, before their power, IR drop and DRC checks ended and
before the project checks. ``make signoff`` now runs the sign-off
configurations one at a time (bf155e7). The steps below were then run one
at a time on the same build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff`` at 1f9f7d9
     - failed, ``gatesim`` time-outs at both levels (above), stopped
     - 70 min
   * - ``make -j2 handoff``
     - every view written and read back, views within 12.9 ps of flat timing
     - 15.3 min
   * - ``signoff run signoff/hap_eco.toml --release``
     - SIGNOFF PASS hap_eco
     - 51.7 min
   * - ``signoff run signoff/hap.toml``
     - started, and stopped unfinished when the session ended; no result
     - -
   * - ``make project-checks CHECK_STAGE=eco``
     - not run in the release folder; passed on the same 1.1 layout in the recorded ECO run's build (same ``eco.def``)
     - -

Files read
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist
     - DEF or database
     - Parasitics
     - GDS
   * - ``signoff/hap.toml`` (1.0)
     - ``synth.v`` as reference
     - ``final.def``
     - its own extraction
     - ``final.gds``
   * - ``signoff/hap_eco.toml`` (1.1)
     - ``synth.v`` as reference
     - ``eco.def``, frozen against ``final.def``
     - its own extraction
     - ``eco.gds``
   * - proof of the layouts against the RTL
     - ``final.v``, ``eco.v``
     - -
     - -
     - -
   * - scan shift, four-state (stitched), idle power
     - ``eco.v``
     - ``eco.def`` (idle power)
     - ``eco_slow.spef`` (idle power)
     - -
   * - utilization
     - ``synth.v`` (starting area)
     - ``eco.def``
     - -
     - -
   * - reference match, four-state (synthesized)
     - ``synth.v``, the IHP ``synth.v``
     - -
     - -
     - -
   * - ``make handoff``
     - ``eco.v``
     - ``eco.odb``
     - ``eco_slow.spef``, ``eco_fast.spef``, typical from ``eco.odb``
     - ``eco.gds``

Figures
-------

From the ``--release`` run's report. They equal those of the recorded ECO
run in ``runs/signoff.csv``, and its record check passed (22 of 22).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss
     - +1.360 ns
   * - hold slack, ff and ss
     - +0.135 ns, +0.552 ns
   * - setup slack, shift, ss
     - +11.173 ns
   * - clock latency and skew at ss
     - 3.794 ns, 0.279 ns
   * - power, of which SRAMs (estimate)
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.7 mV)
   * - cells added, removed, resized, moved; nets rerouted
     - 880, 0, 0, 0; 378
   * - placed cells, cell area, utilization
     - 53,478, 618,476 um2, 49.9%
   * - router and DRC markers
     - 0, 0
   * - mutants caught, all and control; line and branch coverage
     - 90%, 90%; 99.3%, 99.1%

Lines of the runs::

    PASS  gatesim      20 of 20 items passed, 1696 s
    PASS  frozen       8 of 8 items passed, 786 s
    PASS  drc          3 of 3 items passed, 3084 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap_eco: 31 passed; not applicable: rebuilt, levels, faults

and of ``make handoff``::

    Functional mode, view against flat, bound 20.0 ps
    corner         ports   worst setup difference     worst hold difference
    ss_100C_1v60      82     -12.9 ps rcv_data[12]        +4.2 ps mic1_ready
    tt_025C_1v80      82      -4.2 ps mic0_ready          +1.8 ps mic1_ready
    ff_n40C_1v95      82      -3.1 ps rcv_data[0]         -1.3 ps rcv_data[2]
    read_port_slacks: build/hap/handoff/hap_func.sdc at ss_100C_1v60, 92 ports, 162 slacks, worst 3.272 / 0.584 ns, largest gap 1.03 / 0.94 ps (bound 5.0 ps), check_setup 177

Failed or unchecked
-------------------

* ``make signoff`` at 1f9f7d9 failed on the gate-level time-outs above and
  was stopped. Its steps were repeated one at a time, and a whole
  ``make signoff`` with the runs one at a time (bf155e7) has not been run.
* The repeat of ``signoff/hap.toml`` was stopped unfinished, so 1.0's
  configuration has no pass in this release run beyond the checks listed
  above. The project checks were not run in the release folder. On the same
  1.1 layout (``eco.def`` 57f0952a...) in the build of the recorded ECO run
  they all passed: four-state, reference match (256 of 256 samples equal),
  idle power (2.992 against 27.720 mW, 10.8%), scan (8 of 8 chains) and
  utilization.

