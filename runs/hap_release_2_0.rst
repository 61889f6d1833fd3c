Release run 2.0
===============

Commit faacf55 was cloned into a fresh folder with an empty build folder,
and ``make signoff``, ``make -j2 handoff`` and ``signoff run
signoff/hap2.toml --release`` ran there one at a time, with nothing else on
the machine but short reads of their logs. Every step passed, but for the
two project checks whose misses are listed in ``tb/pending`` (idle power
and the spare clusters' free leaves), which ``make signoff`` reports as
open. The flow rebuilt the 1.x layouts to their release checksums and the
2.0 layout to the DEF of layout 2.0-3 that the whole sign-off run of the
development build judged (``final.def`` sha256 f4f97617...).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``
     - every step passed but two listed items; ends "signoff: open: every
       step passed but these items, listed in tb/pending" with the rows
       ``idle-power-2.0`` and ``spares-report-2.0``, exit 0
     - 83.5 min
   * - ``make -j2 handoff``
     - every view written and read back, views within 12.4 ps of flat
       timing, abstract equal to the one written from the 1.2 layout but
       for 62 pins' antenna figures
     - 7.1 min
   * - ``signoff run signoff/hap2.toml --release``
     - SIGNOFF PASS hap2, 30 passed; not applicable: frozen, rebuilt,
       levels, faults; record 22 of 22
     - 35.1 min

Inside ``make signoff``
-----------------------

From the build folder's file times and the log (UTC, start 00:35):

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Took
   * - 1.0 layout (``final.def``)
     - 00:36:44
     - 2 min, with synthesis of 1.0 for both kits
   * - 1.1 ECO (``eco.def``)
     - 00:37:31
     - 1 min
   * - 1.2 synthesis for both kits and the 1.2 ECO (``eco12.def``)
     - 00:39:14
     - 2 min
   * - 2.0 layout (``final.def``, GDS)
     - 00:42:09
     - 3 min
   * - release checksums, proofs of ``eco12.v`` and of the 2.0 ``final.v``
       against the 1.2 RTL
     - 01:10:05
     - 28 min, of which 23 s for 2.0
   * - timing of the 1.2 IHP reference
     - 01:10:12
     - 7 s
   * - ``signoff run signoff/hap2.toml``
     - 01:49:12
     - 39 min
   * - two partial runs of ``signoff/hap12_ihp.toml``
     - 01:53:17
     - 4 min
   * - project checks on 2.0
     - 01:58:30
     - 5 min

The lines that close each step::

    build/hap/final.def: OK
    build/hap/eco.def: OK
    build/hap/eco12.def: OK
    Verdict: EQUIVALENT (exit 0) ...                        (eco12.v against the 1.2 RTL)
    Verdict: EQUIVALENT (exit 0) ...                        (2.0 final.v against the 1.2 RTL)
    slow    setup         11837        0      3.332      0.000
    slow    recovery       1012        0     11.024      0.000
    TIMING PASS                                             (1.2 IHP reference)
    PASS  gatesim      22 of 22 items passed, 1264 s
    PASS  power        4 of 4 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2339 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL hap12_ihp (not signed off): 6 passed; not run: gatesim, equiv, ...
    SIGNOFF PARTIAL hap12_ihp (not signed off): 4 passed; not applicable: placement; ...
    PASS four-state: stitched netlist (build/hap2/final.v): 0 unknown of 401272 control output samples after reset in 3 runs
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10300 flip-flops)
    PASS utilization: placed 49.4% of the core, 45.0% at the start against 45%, aspect 1.50:1
    PASS idle power 1.2: idle 3.005 mW against busy 27.737 mW, 10.8% against 15% (eco12.def, extracted parasitics eco12_slow.spef, typical corner)
    FAIL idle power 2.0: idle 2.655 mW over 2.00 mW; idle 2.655 mW against busy 26.356 mW, 10.1% against 15%, idle at most 2.00 mW, busy at most 27.74 mW (final.def, extracted parasitics final_slow.spef, typical corner)
    listed.sh: OPEN idle-power-2.0 failed and is listed in tb/pending:
    nearest_spares: 36 of 55 clusters have an early or slew-limited free leaf nearest
    listed.sh: OPEN spares-report-2.0 failed and is listed in tb/pending:
    signoff: open: every step passed but these items, listed in tb/pending:

The four-state check also passed on the 1.2 RTL and on the 1.2 synthesis
(0 unknown in each). The ``hap12_ihp`` runs are partial by design: the
reference has no layout, and its slack row is on the pending list with a
``tool:`` reason. ``signoff run signoff/hap12_ihp.toml --only slack`` with
the command's version 1.6d, run again before this release, still stopped
with "the configuration has no files.odb (the routed database; files.def
serves too)", so both ``tool:`` rows stay and the project's IHP timing
stands in. The IHP reference's hold at slow (344 SRAM input pins,
-0.681 ns) and at fast (33 port capture registers, -0.026 ns) is as in 1.2
and is left to a layout of that kit (design review DR-7 and DR-16).

Layouts rebuilt
---------------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``sha256`` of the DEF
     - Against
   * - 1.0 ``final.def``
     - b7657959...
     - release 1.0, equal
   * - 1.1 ``eco.def``
     - 57f0952a...
     - release 1.1, equal
   * - 1.2 ``eco12.def``
     - aacee3f1...
     - release 1.2, equal
   * - 2.0 ``hap2/final.def``
     - f4f97617...
     - layout 2.0-3 of the development build, equal

The 2.0 GDS (102,757,376 bytes) has the size of the development build's,
and of its 10,479,705 records the two files differ only in 3,000 bytes,
every one of them inside the 375 library and structure header records that
carry the date of writing (compared record by record with a short script,
not committed). From this run on, ``flow/releases.sha256`` holds the 2.0
DEF too, so ``make check-releases`` fails if a later flow builds another.

Hand-off
--------

``make -j2 handoff`` wrote the views of ``build/hap2/final.*`` into
``build/hap2/handoff`` and those of the 1.2 IHP reference, read each back
and compared them. The abstract, the netlist and the constraints equal the
ones that the development build handed off (``hap.lef``, ``hap.v``,
``hap_func.sdc`` byte for byte)::

    compare_lef: equal but for the antenna figures
    handoff: the abstract of 2.0 equals the one written from the 1.2 layout
    Functional mode, view against flat, bound 20.0 ps
    corner         ports   worst setup difference     worst hold difference
    ss_100C_1v60      82     -12.4 ps rcv_data[12]        +3.5 ps ring_out_data[4]
    tt_025C_1v80      82      -3.8 ps rcv_data[9]         +1.5 ps ring_out_data[3]
    ff_n40C_1v95      82      -2.8 ps rcv_data[1]         -1.2 ps rcv_data[4]
    read_port_slacks: build/hap2/handoff/hap_func.sdc at ss_100C_1v60, 92 ports, 162 slacks, worst 3.414 / 0.500 ns, largest gap 1.46 / 1.32 ps (bound 5.0 ps), check_setup 177 lines as committed

The flat shift-mode hold slacks at the wrapper's ports are negative
(-2.749 ns at ss), as in 1.2, because a 0 ns minimum budget counted from
the wrapper's clock port lies ahead of the block's clock tree; the
integration notes say so, and the block's own constraints give the
sign-off figure.

Figures
-------

From the ``--release`` run's report. They equal those of the sign-off run
inside ``make signoff`` and of the recorded development run in
``runs/signoff.csv``, and its record check passed (22 of 22), so the file
was not recorded again. 44,468 endpoints were timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 1.2 (its release run)
   * - setup slack, func, ss
     - +1.014 ns
     - +1.129 ns
   * - hold slack, ff and ss
     - +0.124 ns, +0.495 ns
     - +0.107 ns, +0.531 ns
   * - setup slack, shift, ss
     - +11.106 ns
     - +11.173 ns
   * - clock latency at the port registers, func, ss; port skew
     - 3.438 ns mean, 0.130 ns
     - 3.795 ns mean, 0.110 ns
   * - worst clock slew, tt
     - 129.8 ps (limit 150 ps)
     - 108.8 ps
   * - clock skew over all registers (sign-off's figure)
     - 0.361 ns
     - 0.490 ns
   * - power, of which SRAMs (estimate); clock power
     - 69.65 mW, 44.70 mW; 7.78 mW
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.20% (3.7 mV)
     - 0.21% (3.7 mV)
   * - hold buffers inserted by the flow
     - 542 (416 at the clock tree, 126 at global route)
     - 547 (1.0's flow, which 1.1 and 1.2 keep)
   * - mutants caught, all and control; line and branch coverage
     - 90%, 90%; 99.3%, 99.1%
     - 90%, 90%; 99.3%, 99.1%

The idle check of ``make signoff`` gave the figures of its development run
to the microwatt: 2.0 idle 2.655 mW and busy 26.356 mW, 1.2 idle
3.005 mW and busy 27.737 mW.

Files read
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist
     - DEF or database
     - Parasitics
     - GDS
   * - ``signoff/hap2.toml``
     - the 1.2 synthesis (``build/hap12/synth.v``) as reference, the 1.2
       RTL from ``build/hap12/src``
     - ``hap2/final.def``
     - its own extraction
     - ``hap2/final.gds``
   * - ``signoff/hap12_ihp.toml`` (partial)
     - the 1.2 IHP synthesis
     - -
     - -
     - -
   * - proofs of the layouts against the RTL
     - ``eco12.v`` and ``hap2/final.v`` against the 1.2 RTL
     - -
     - -
     - -
   * - scan shift, four-state (stitched), reference match
     - ``hap2/final.v`` (reference match against the 1.2 IHP synthesis)
     - -
     - -
     - -
   * - idle power
     - ``hap2/final.v`` and ``eco12.v``
     - ``hap2/final.def``, ``eco12.def``
     - ``hap2/final_slow.spef``, ``eco12_slow.spef``
     - -
   * - utilization
     - the 1.2 synthesis (starting area)
     - ``hap2/final.def``
     - -
     - -
   * - spare clusters' free leaves
     - ``hap2/final.v`` (clock arrivals at ss and tt)
     - ``hap2/final.def``
     - ``hap2/final_slow.spef``, ``hap2/final_typ.spef`` (extracted from
       ``hap2/final.odb`` at the nominal rules)
     - -
   * - ``make handoff``
     - ``hap2/final.v``
     - ``hap2/final.odb``
     - ``final_slow.spef``, ``final_fast.spef``, typical from ``final.odb``
     - ``hap2/final.gds``

Left unchecked
--------------

* Every note that the sign-off runs print stands as in the recorded runs:
  the SRAM is a black box to DRC and LVS, density was not checked, power
  and IR drop through the SRAMs are estimates from their typical view, and
  851 compare points of the RTL check rest on random cycles.
* The 1.0, 1.1 and 1.2 configurations were not run again; their layouts
  were rebuilt with the checksums of their release runs.
* The IHP reference of 1.2 is judged in part only (above); there is no IHP
  reference of 2.0, because 2.0 changes no RTL.
* The two open items: idle power 2.655 mW against 2.00 mW, and 36 of 55
  spare clusters without a suitable free leaf nearest
  (``runs/hap2_trials.rst``). The spare check judges every cluster against
  ``clk_core`` leaves, also cluster 53, whose registers are on
  ``ring_clk``; against its own clock it would count 35.
* The 2.0 spare and decap figures of the release history, section Release
  2.0 (880 spare cells, 177,029 decap cells, 7.33 nF), come from ``make
  spares-report-2.0`` on the development build of layout 2.0-3, whose DEF
  this run rebuilt byte for byte; the report was not run in the release
  folder.

Lines of the ``--release`` run
------------------------------

::

    PASS  routing      6 of 6 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  gatesim      22 of 22 items passed, 1187 s
    PASS  lvs          10 of 10 items passed, 1237 s
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  power        4 of 4 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2095 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The gate-level check ran each of the eleven runs on the 1.2 synthesis and
on the 2.0 ``final.v`` from three random starts and from all ones. Its
longest single run, from the files' times, was the workload from random
start 2 on ``final.v``, 824 s against its limit of 30 minutes.
