Release run 1.1
===============

We cloned commit e7fe490 into a fresh folder with an empty build folder and
ran, in sequence, ``make signoff``, then ``make -j2 handoff`` beside
``signoff run signoff/hap_eco.toml --release``. Every step passed. The flow
rebuilt both layouts exactly: ``final.def`` has sha256 b7657959... as in
1.0, and ``eco.def`` 57f0952a... as in the recorded ECO run
(``runs/hap_eco_1_1.rst``). Between 1f9f7d9, the first candidate below, and
e7fe490 only the Makefile's ``signoff`` target (the sign-off configurations
now run one at a time) and documents changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``
     - every step passed
     - 72.2 min
   * - ``make -j2 handoff``
     - every view written and read back, views within 12.9 ps of flat timing
     - 6.7 min
   * - ``signoff run signoff/hap_eco.toml --release``
     - SIGNOFF PASS hap_eco
     - 32.9 min

Inside ``make signoff``, from the build folder's file times: synthesis of
both kits, the 1.0 layout and the 1.1 ECO took 2 minutes, both proofs of the
layouts' netlists against the RTL 1 minute, ``signoff/hap.toml`` 33 minutes,
``signoff/hap_eco.toml`` 31.5 minutes, the IHP runs 3 minutes and the
project checks 2 minutes. The lines that close each step::

    Verdict: EQUIVALENT (exit 0) ...                       (final.v, then eco.v)
    TIMING PASS                                            (IHP reference, setup +3.534 ns)
    PASS  gatesim      20 of 20 items passed, 1027 s       (hap)
    SIGNOFF PASS hap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      20 of 20 items passed, 975 s        (hap_eco)
    PASS  frozen       8 of 8 items passed, 296 s
    SIGNOFF PASS hap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL hap_ihp (not signed off): 6 passed; not run: gatesim, equiv, ...
    SIGNOFF PARTIAL hap_ihp (not signed off): 4 passed; not applicable: placement; ...
    PASS four-state: stitched netlist (build/hap/eco.v): 0 unknown of 401272 control output samples after reset in 3 runs
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS idle power: idle 2.992 mW against busy 27.720 mW, 10.8% against 15% (eco.def, extracted parasitics, typical corner)
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10299 flip-flops)
    PASS utilization: placed 49.9% of the core, 45.0% at the start against 45%, aspect 1.50:1
    signoff: every step passed

The ``hap_ihp`` runs are partial by design: the reference has no layout, and
its slack row is on the pending list with a ``tool:`` reason.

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
run in ``runs/signoff.csv``, and its record check passed (22 of 22), so the
file was not recorded again.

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
   * - clock latency and skew at the port registers, ss
     - 3.794 ns mean, 0.109 ns
   * - power, of which SRAMs (estimate)
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.7 mV)
   * - cells added, removed, resized, moved; nets rerouted
     - 880, 0, 0, 0; 378
   * - cell area, utilization
     - 618,476 um2, 49.9%
   * - routing rules, shorts, opens; LVS opens and shorts
     - 0, 0, 0; 0, 0
   * - mutants caught, all and control; line and branch coverage
     - 90%, 90%; 99.3%, 99.1%

Lines of the ``--release`` run::

    PASS  frozen       8 of 8 items passed, 326 s
    PASS  gatesim      20 of 20 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap_eco: 31 passed; not applicable: rebuilt, levels, faults

and of ``make handoff``::

    Functional mode, view against flat, bound 20.0 ps
    corner         ports   worst setup difference     worst hold difference
    ss_100C_1v60      82     -12.9 ps rcv_data[12]        +4.2 ps mic1_ready
    tt_025C_1v80      82      -4.2 ps mic0_ready          +1.8 ps mic1_ready
    ff_n40C_1v95      82      -3.1 ps rcv_data[0]         -1.3 ps rcv_data[2]
    read_port_slacks: build/hap/handoff/hap_func.sdc at ss_100C_1v60, 92 ports, 162 slacks, worst 3.272 / 0.584 ns, largest gap 1.03 / 0.94 ps (bound 5.0 ps), check_setup 177 lines as committed

Left unchecked
--------------

* Every note that the sign-off runs print stands as in the recorded runs:
  the SRAM is a black box to DRC and LVS, density was not checked, power
  and IR drop through the SRAMs are estimates from their typical view, and
  851 compare points of the RTL check rest on random cycles.
* The IHP reference is judged in part only (above).

First candidate, 1f9f7d9
------------------------

The first release run cloned 1f9f7d9 and did not pass. At that commit
``make signoff`` ran the 1.0 and 1.1 sign-off runs side by side, and a CI
run of the same commit shared the machine for its first 40 minutes (load
average 28 on 15 cores). In both sign-off runs the gate-level simulation of
``test=workload`` gave no verdict within its 20-minute limit::

    FAIL  gatesim      15 of 20 items passed, 2958 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    FAIL  gatesim      17 of 20 items passed, 3455 s     (hap_eco)

Every other check that finished passed in both runs, and both layouts were
rebuilt exactly. The run was stopped once both had failed. On the same build
folder ``make -j2 handoff`` (15.3 min) and ``signoff run
signoff/hap_eco.toml --release`` (SIGNOFF PASS hap_eco, 51.7 min) then
passed; a repeat of ``signoff/hap.toml`` was stopped unfinished. The fix was
to run the configurations one at a time (bf155e7); the run above is the
whole release run after it, where the gatesim checks ended after 17 and 16
minutes.
