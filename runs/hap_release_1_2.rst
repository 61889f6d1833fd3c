Release run 1.2
===============

We cloned commit 31124f0 into a fresh folder with an empty build folder and
ran, one at a time, ``make signoff``, ``make -j2 handoff`` and ``signoff run
signoff/hap12.toml --release``. Every step passed. The flow rebuilt the
three layouts exactly: ``final.def`` has sha256 b7657959... as in 1.0,
``eco.def`` 57f0952a... as in 1.1, and ``eco12.def`` aacee3f1... (GDS
e69de642...) as in the recorded 1.2 ECO run (``runs/hap_eco_1_2.rst``). The
first candidate, 241c449, failed in the partial run of the 1.2 IHP
reference; the last section says why and what changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``
     - every step passed
     - 70.3 min
   * - ``make -j2 handoff``
     - every view written and read back, views within 12.9 ps of flat
       timing, abstract equal to the one written from the 1.1 layout
     - 7.4 min
   * - ``signoff run signoff/hap12.toml --release``
     - SIGNOFF PASS hap12, frozen table 10 of 10 against 1.1
     - 34.8 min

Inside ``make signoff``, from the build folder's file times and the log:
synthesis of 1.0 for both kits, the 1.0 layout, the 1.1 ECO, synthesis of
1.2 for both kits and the 1.2 ECO took 4 minutes, the proof of ``eco12.v``
against the 1.2 RTL 25 minutes, ``signoff/hap12.toml`` 36 minutes, the two
partial runs of ``signoff/hap12_ihp.toml`` 3.5 minutes and the project
checks on 1.2 2.5 minutes. The lines that close each step::

    Verdict: EQUIVALENT (exit 0) ...                       (eco12.v against the 1.2 RTL)
    slow    setup         11837        0      3.332      0.000
    slow    recovery       1012        0     11.024      0.000
    TIMING PASS                                            (1.2 IHP reference)
    PASS  frozen       10 of 10 items passed, 380 s
    PASS  gatesim      22 of 22 items passed, 1134 s
    SIGNOFF PASS hap12: 31 passed; not applicable: rebuilt, levels, faults
    PASS  bench        15 of 15 items passed, 65 s        (hap12_ihp)
    PASS  mutants      2 of 2 items passed, 172 s         (hap12_ihp)
    SIGNOFF PARTIAL hap12_ihp (not signed off): 6 passed; not run: gatesim, equiv, ...
    SIGNOFF PARTIAL hap12_ihp (not signed off): 4 passed; not applicable: placement; ...
    PASS four-state: stitched netlist (build/hap/eco12.v): 0 unknown of 401272 control output samples after reset in 3 runs
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS idle power: idle 3.006 mW against busy 27.740 mW, 10.8% against 15% (eco12.def, extracted parasitics, typical corner)
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10300 flip-flops)
    PASS utilization: placed 49.9% of the core, 45.0% at the start against 45%, aspect 1.50:1

The four-state check also passed on the 1.2 RTL and on the 1.2 synthesis
(0 unknown in each). The ``hap12_ihp`` runs are partial by design: the
reference has no layout, and its slack row is on the pending list with a
``tool:`` reason. After this run, ``signoff run signoff/hap12_ihp.toml
--only slack`` with the command's version 1.6d still stopped with "the
configuration has no files.odb (the routed database; files.def serves
too)", so the row stays open and ``make timing-ihp-1.2`` (above) stands in.
The IHP reference's hold at slow (344 SRAM input pins, -0.681 ns) and at
fast (33 port capture registers, -0.026 ns) is as in 1.1 and is left to a
layout of that kit (design review DR-7 and DR-16).

The gate-level check ran each of the eleven runs on the 1.2 synthesis and
on ``eco12.v`` from three random starts and from all ones. Its longest
single run, from the files' times, was the workload from random start 3 on
``eco12.v``, 757 s against its limit of 30 minutes; ``test=rcv_clip`` took
at most 114 s.

Files read
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist
     - DEF or database
     - Parasitics
     - GDS
   * - ``signoff/hap12.toml`` (1.2)
     - the 1.2 synthesis (``build/hap12/synth.v``) as reference, the 1.2
       RTL from ``build/hap12/src``
     - ``eco12.def``, frozen against ``eco.def``
     - its own extraction
     - ``eco12.gds``
   * - ``signoff/hap12_ihp.toml`` (partial)
     - the 1.2 IHP synthesis
     - -
     - -
     - -
   * - proof of the layout against the RTL
     - ``eco12.v`` against the 1.2 RTL
     - -
     - -
     - -
   * - scan shift, four-state (stitched), idle power
     - ``eco12.v``
     - ``eco12.def`` (idle power)
     - ``eco12_slow.spef`` (idle power)
     - -
   * - utilization
     - the 1.2 synthesis (starting area)
     - ``eco12.def``
     - -
     - -
   * - reference match
     - ``eco12.v``, the 1.2 IHP synthesis
     - -
     - -
     - -
   * - four-state (RTL, synthesized)
     - the 1.2 RTL, the 1.2 synthesis
     - -
     - -
     - -
   * - ``make handoff``
     - ``eco12.v``
     - ``eco12.odb``
     - ``eco12_slow.spef``, ``eco12_fast.spef``, typical from ``eco12.odb``
     - ``eco12.gds``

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
     - +1.129 ns
   * - hold slack, ff and ss
     - +0.107 ns, +0.531 ns
   * - setup slack, shift, ss
     - +11.173 ns
   * - clock latency and skew at the port registers, func, ss
     - 3.795 ns mean, 0.110 ns
   * - worst clock slew, tt
     - 108.8 ps (limit 150 ps), at the flag's flip-flop ``spare_c21_sdfrtp``
   * - power, of which SRAMs (estimate)
     - 71.0 mW, 44.7 mW
   * - static IR drop
     - 0.21% (3.7 mV)
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 44
   * - cell area, utilization
     - 618,476 um2, 49.9%
   * - routing rules, shorts, opens; antenna; LVS opens and shorts
     - 0, 0, 0; 0; 0, 0 (289,021 instances, 56,176 nets, 96 ports compared)
   * - mutants caught, all and control; line and branch coverage
     - 90%, 90%; 99.3%, 99.1%

The report's figure of clock skew over all registers is 0.490 ns, against
0.279 ns in the release run of 1.1; no limit applies to it. The clock report
that ``make eco12`` writes (``reports/eco12_clocks.rpt``, read from this
run's build folder) names its new early end: at the slow corner the flag's
flip-flop ``spare_c21_sdfrtp`` gets ``clk_core`` at 3.239 ns, the earliest of
all registers (1.1: 3.430 ns at ``u_mem_coef.req_d1``); the latest is
unchanged at 4.117 ns::

    3.239         network latency spare_c21_sdfrtp/CLK
            4.117 network latency u_chain.u_cmp.linear_gain[14]$_DFFE_PP_/CLK

The flip-flop also has the block's worst clock slew, and its scan output
the worst hold (+0.107 ns at ff).

We traced the early arrival on the same build folder. In ``eco12.v`` the
flag's net ``clknet_leaf_22_clk_core`` drives six clock gates
(``sky130_fd_sc_hd__sdlclkp_4``, ``clockgate$_52`` to ``_55``, ``_68`` and
``_82``), one ``clkbuf_16`` (``clkbuf_leaf_32_clk_core``) and the flag. The
gates are those of the microphone 1 input buffer, not of the filterbank,
and are placed 186 to 243 um west of the flag. Each drives the eight
flip-flops of half an entry of ``u_in_buf.g_mic[1].entry_q`` (entries 0, 1,
8 and 15) with no buffer between. The buffer drives the nine ungated
control flip-flops of the same input buffer (write pointer, count, ready,
capture valid). The arrivals were read with OpenSTA
(``sta -threads 4``) after ``read_liberty`` of the slow cell library and
the layout's copy of the SRAM view, with one ``report_arrival`` for each
load pin::

    read_verilog eco12.v
    link_design hap
    read_sdc constraints/hap_func.sdc
    read_spef eco12_slow.spef
    set_propagated_clock [all_clocks]
    report_arrival -digits 3 spare_c21_sdfrtp/CLK

This session gives the flag 3.237 ns, 2 ps below the clock report, which
the layout's session wrote with both corners loaded. That difference was
not traced. Rising ``clk_core`` at ss, early and late:

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Early (ns)
     - Late (ns)
   * - flag's clock pin (``sdfrtp_1``)
     - 1
     - 3.237
     - 3.578
   * - clock gates' clock pins, on the same net
     - 6
     - 3.234 to 3.236
     - 3.575 to 3.577
   * - flip-flops behind those gates
     - 48
     - 3.630 to 3.641
     - 4.012 to 4.025
   * - flip-flops behind ``clkbuf_leaf_32_clk_core``
     - 9
     - 3.533 to 3.534
     - 3.905 to 3.906

The flag is early because it joins the tree at the gates' clock pins. The
tree balances the flip-flops behind each gate, so it sets the gates' clock
pins ahead of them by the gate's own delay (0.40 ns early, 0.44 ns late),
and the flag, wired to the gates' net, arrives with those pins to within
3 ps. The gates have no subtree, so the lead is the gate's delay alone.
Across the block the 136 gates on the ungated tree get ``clk_core`` at
2.974 ns on average (early figures), the 10,065 gated flip-flops at
3.578 ns on average, and the other 85 ungated flip-flops at 3.430 to
3.669 ns. Of the 58 leaf nets of ``clk_core`` in ``eco12.v``, only
``clknet_leaf_22_clk_core`` joins gate clock pins and a flip-flop's clock
pin, and in ``eco.v`` none did. ``ring_clk`` has no clock gates. The 1.1
earliest register, ``u_mem_coef.req_d1`` (3.430 ns in both layouts), sits
one clock buffer below ``clknet_leaf_24_clk_core``, whose five gates get
the clock at 3.185 to 3.187 ns.

The gate-level check's longest single run in this run was the workload from
all ones on ``eco12.v``, 888 s against its limit of 30 minutes;
``test=rcv_clip`` took at most 121 s.

Lines of the ``--release`` run::

    PASS  frozen       10 of 10 items passed, 374 s
    PASS  gatesim      22 of 22 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1841 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap12: 31 passed; not applicable: rebuilt, levels, faults

and of ``make handoff``::

    handoff: the abstract equals the one written from the 1.1 layout
    Functional mode, view against flat, bound 20.0 ps
    corner         ports   worst setup difference     worst hold difference
    ss_100C_1v60      82     -12.9 ps rcv_data[12]        +4.4 ps mic1_ready
    tt_025C_1v80      82      -4.2 ps mic0_ready          +1.8 ps mic1_ready
    ff_n40C_1v95      82      -3.1 ps rcv_data[0]         -1.3 ps rcv_data[2]
    read_port_slacks: build/hap/handoff/hap_func.sdc at ss_100C_1v60, 92 ports, 162 slacks, worst 3.274 / 0.584 ns, largest gap 1.13 / 1.02 ps (bound 5.0 ps), check_setup 176 lines as committed

Left unchecked
--------------

* Every note that the sign-off runs print stands as in the recorded runs:
  the SRAM is a black box to DRC and LVS, density was not checked, power
  and IR drop through the SRAMs are estimates from their typical view, and
  851 compare points of the RTL check rest on random cycles.
* The 1.0 and 1.1 configurations (``signoff/hap.toml``,
  ``signoff/hap_eco.toml``) were not run again; their layouts were rebuilt
  with the checksums of their release runs.
* The IHP reference of 1.2 is judged in part only (above).
* No mutant is drawn in the flag's logic, and no test aims a ring reset at
  a write of ``STATUS`` (as in the ECO record).

First candidate, 241c449
------------------------

The first release run cloned 241c449 into an empty build folder and did not
pass. ``make signoff`` rebuilt the three layouts exactly (``final.def``
b7657959..., ``eco.def`` 57f0952a..., ``eco12.def`` aacee3f1...), proved
``eco12.v`` equal to the 1.2 RTL, passed the IHP timing of 1.2 and signed
off the 1.2 layout::

    PASS  frozen       10 of 10 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 1075 s
    SIGNOFF PASS hap12: 31 passed; not applicable: rebuilt, levels, faults

but the partial run of the 1.2 IHP reference failed its bench, coverage
and mutants::

    FAIL  bench        0 of 10 items passed, 67 s
            fail run/test=saturate: BENCH FAIL case saturate: clip must hold one line for each frame, after: %Warning: tests/cases/saturate/clip.hex:0: $readmem file not found
    SIGNOFF FAIL hap12_ihp (not signed off): 3 passed; failed: bench, coverage, mutants; ...

The IHP design description of 1.2 still gave its runs as ``+test=NAME``
alone, without the folder of the patched cases, and had no ``rcv_clip``
run; the sky130 one had been changed to carry the folder, and the IHP one
was left behind. Before this run it had been judged only in checks that do
not run the bench (lock, size, the early run). The project checks of the
same ``make signoff`` all passed, as in the run below. The fix (31124f0)
gives the IHP description the same eleven runs as the sky130 one and names
the power workload by its run name; on the build folder of the main tree,
``--only lock,design,bench,size,coverage,mutants`` of ``signoff/hap12_ihp.toml``
then passed 6 of 6 (bench 15 of 15) in 2.9 minutes. Between 241c449 and the
release candidate only that description, that configuration's workload
name and documents changed.
