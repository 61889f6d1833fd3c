ECO 1.2: receiver-clip flag on the 1.1 spares
==============================================

Release 1.2 adds ``STATUS`` bit 2, ``rcv_clipped``, a sticky flag that is
set when an output sample of the synthesis filterbank clips and cleared by
writing one (specification, Receiver clip flag). The 1.1 layout
(``eco.def`` sha256 57f0952a...) is changed in its metal and via layers
only: the flag, its set and clear logic and its read-back are wired from
18 spares of 1.1, and every cell, its place and orientation, the decap and
the fill stay as they were. ``make final`` and ``make eco`` still rebuild
the 1.0 and 1.1 layouts exactly.

The RTL change is ``eco/rtl_1_2.patch``, applied by ``make patch-1.2`` to
a copy of the sources in ``build/hap12/src``. Its synthesis
(``build/hap12/synth.v``, 40,965 cells) is the netlist that sign-off's
equiv check compares the layout with, but none of its gates is used: the
ECO is a script on the 1.1 database (``make eco12``, ``flow/eco12.tcl``)
that taps 1.1's own nets. The stage takes 12 s on eight threads and writes
``eco12.odb``, ``eco12.def``, ``eco12.v``, ``eco12_slow.spef``,
``eco12_fast.spef``, ``eco12.gds``, ``doc/hap_layout_1_2.png`` and
``doc/hap_eco12_region.png``.

Plan
----

The function to add, in terms of 1.1's signals:

* set = output sample written next edge (the D input of ``u_fbank.out_we``)
  and (sum > 32,767 or sum < -32,768), where sum is the 33-bit overlap-add
  sum of ``ola_state`` and ``contribution``;
* clear = register write in decode and ``cmd_addr_q`` = 0x06 and
  ``cmd_wdata_q[2]``;
* flag next = set or (flag and not clear), with asynchronous clear by the
  core reset;
* ``rdata_hold[2]`` loads its old term or, on a register read of
  ``STATUS``, the flag.

Net and gate names of the 1.2 synthesis do not match 1.1, so every tap is
a 1.1 net whose function was found by simulating the 1.1 netlist over
4,096 patterns against the 1.2 function and then proved by a miter
(``flow/find_nets.py`` with ``flow/eco12_targets.py``). The patterns put
the sum exactly on 32,767, 32,768, -32,768 and -32,769 (166 to 184 hits
each) and on the 32-bit ends. The saturation selects of 1.1 turned out to
be exact at the limits: the proof of ``_33871_`` against sum > 32,767
holds, and against sum >= 32,767 it fails with a counterexample at a sum of
exactly 32,767 (and ``_33866_`` likewise at -32,768). So the overflow
costs one gate instead of the 40 or so that a test of the sum's bits 32 to
15 would take.

.. list-table::
   :header-rows: 1

   * - Tap
     - 1.1 net (driver)
     - Function, proved
     - Slow slack before the ECO
   * - sum high
     - ``_33871_`` (``_63940_``, inv_2)
     - sum > 32,767
     - 1.661 ns
   * - sum low
     - ``_33866_`` (``_63935_``, o21a_2)
     - sum < -32,768
     - 1.860 ns
   * - output strobe
     - ``_27625_`` (``_57978_``, the D input of ``out_we``)
     - overlap-add write of sample n < 8
     - 9.334 ns
   * - no write
     - ``_01340_`` (``_34211_``)
     - not (register write in decode)
     - 7.259 ns
   * - ``STATUS`` address
     - ``_18218_`` (``_49663_``)
     - ``cmd_addr_q`` = 0x06
     - 5.828 ns
   * - register read
     - ``_01354_`` (``_34225_``)
     - register read in decode
     - 5.860 ns
   * - clear bit
     - ``net11502`` (``load_slew11502``, a buffer of ``cmd_wdata_q[2]``)
     - ``cmd_wdata_q[2]``
     - flip-flop output
   * - old read-back
     - ``_27708_`` (``_58059_``, the D input of ``rdata_hold[2]``)
     - the 1.1 read-back term
     - 4.857 ns

The gate budget was the two clusters nearest the adder's selects and the
register block (c21, c52) plus repeaters along the 650 um between them, no
more than 20 spares. The flag needs an ungated ``clk_core`` leaf, because
a clear can come in any cycle while the filterbank's clock is gated.
The fallback, had a spare type been out of reach or a path failed with
spares and wiring alone, was the smallest cell change with ``placement``
still kept and ``base_layers`` out of the frozen table. It was not needed.

Patch
-----

.. image:: ../doc/hap_eco12_region.png
   :width: 700
   :alt: The patch's new nets in green and the 1.1 nets that it taps in yellow, between the filterbank's adder (left) and the register block (right)

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster at (um)
     - Joins
   * - ``spare_c21_o21ai``
     - c21 (487, 855)
     - set_n = not ((high or low) and strobe), from ``_33871_`` (167 um) and ``_33866_`` (123 um)
   * - ``spare_c21_nand2``
     - c21
     - hold_n = not (flag and clear_n)
   * - ``spare_c21_a21oi``
     - c21
     - flag next = not (set_n and hold_n), its B1 left on the tie
   * - ``spare_c21_sdfrtp``
     - c21
     - the flag, clock ``clknet_leaf_22_clk_core`` (ungated, 220 um), reset ``net8883``, scan enable ``net801``
   * - ``spare_c21_buf``, ``spare_c21_inv_0``, ``spare_c21_inv_1``
     - c21
     - flag to the read-back chain; two inverters on the scan output
   * - ``spare_c23_buf``
     - c23 (833, 851)
     - output strobe ``_27625_`` (57 um) to c21
   * - ``spare_c22_buf``, ``spare_c54_buf``
     - c22 (642, 852), c54 (1041, 887)
     - clear_n from c52 to c21
   * - ``spare_c23_inv_0``, ``spare_c24_buf``
     - c23, c24 (1010, 861)
     - flag from c21 to c52
   * - ``spare_c52_nand2``, ``spare_c52_or2``
     - c52 (1141, 982)
     - clear_n = ``_01340_`` or not (``_18218_`` and ``net11502``)
   * - ``spare_c52_inv_0``, ``spare_c52_and2``, ``spare_c52_a21oi``, ``spare_c52_inv_1``
     - c52
     - ``rdata_hold[2]`` D = ``_27708_`` or (flag and ``_18218_`` and ``_01354_``)

Each spare is taken only while all its inputs are on its cluster's tie net
and its output is open, and only these 18 lose ``dont_touch``. The script
finds every net from an instance and pin of 1.1, traces the clock leaf
back to the ``clk_core`` port through buffers only, and the reset net back
to the core reset synchronizer's output, and fails if either is otherwise.
The clear bit is taken from the buffer of ``cmd_wdata_q[2]`` nearest c52:
the first trial tapped the flip-flop's own output, whose net then had a
slew of 0.86 ns against the 0.75 ns limit at five pins.

The flag's flip-flop takes ``clknet_leaf_22_clk_core``, the ungated leaf
nearest to it, which also feeds six clock gates of the microphone 1 input
buffer (see the 1.2 release record for its early arrival). It reaches the flip-flop through
clock buffers alone, so the flag sees every ``clk_core`` edge, which the
clear needs. The set comes from the filterbank, whose clock is gated, so
the patched RTL asserts that a clip is seen only while the filterbank's
gate is open (``a_clip_while_open``); otherwise one clip would be counted
in every cycle of a closed gate.

Scan
~~~~

The flag joins scan chain 0 between ``u_fbank.acc1[16]`` and
``u_fbank.acc1[12]`` (position 1175), the link that passes nearest c21, at
5.4 um of added length: the Q-to-scan-input wire is broken, the flag's
scan input takes ``acc1[16]``'s output, and ``acc1[12]``'s scan input the
flag's output through two inverters. Chain 0 grows to 1,451 flip-flops and
the chain table is written as ``reports/eco12_scan_chains.tsv``. Without
the inverters the scan output's hold slack at the fast corner was 0.057 ns
in the first trial, since the flag's ungated leaf runs ahead of
``acc1[12]``'s gated one.

The scan check now fails on a functional flip-flop in no chain (a spare
whose data input is still on its tie is excepted). On the patched netlist
before stitching (``eco12_unstitched.v``, which the stage writes) it
fails::

    10464 flip-flops in the netlist, 10299 in chains, 164 unused spares
    1 functional flip-flops in no chain: spare_c21_sdfrtp (sky130_fd_sc_hd__sdfrtp_1)
    FAIL scan: the chain table does not fit build/hap/eco12_unstitched.v

Timing of the new paths
-----------------------

From the stage's own extraction, with the worst paths of the layout
beside them:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - sum high to the flag
     - 0.737
     - 8.909
     - 2.900
     - 0.829
   * - sum low to the flag
     - 1.332
     - 9.128
     - 2.394
     - 0.658
   * - strobe to the flag
     - 7.276
     - 10.963
     - 2.515
     - 0.732
   * - clear to the flag
     - 3.846
     - 9.983
     - 3.897
     - 1.168
   * - flag to ``rdata_hold[2]``
     - 8.479
     - 11.222
     - 2.647
     - 0.739
   * - old term to ``rdata_hold[2]``
     - 4.249
     - 9.987
     - 1.726
     - 0.460
   * - scan into the flag
     - 10.301
     - 11.757
     - 1.209
     - 0.328
   * - scan out of the flag
     - 10.880
     - 11.951
     - 0.550
     - 0.111
   * - whole layout, 1.1
     - 1.181
     - 4.763
     - 0.572
     - 0.129
   * - whole layout, 1.2
     - 0.737
     - 4.764
     - 0.550
     - 0.111

Slacks in ns. The set path from the upper saturation select is the
layout's worst setup path, and the flag's scan output its worst hold path.
Sign-off's own extraction gives 1.129 ns setup at slow and 0.107 ns hold
at fast in shift mode, the latter on the flag's scan output.

Layers
------

``make eco12`` compares every net's wiring in ``eco12.def`` with
``eco.def`` (``flow/compare_wiring.py``, ``reports/eco12_layers.txt``).
The 36 nets whose pins changed and 8 neighbours that the router moved
changed wiring. Nine masks changed, met5 and via4 did not, and no special
net changed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Wires added
     - Wires removed
     - Vias added
     - Vias removed
   * - li1 (pads of new mcon vias)
     - 37
     - 0
     - 0
     -
     -
   * - mcon
     - 37
     -
     -
     - 88
     - 70
   * - met1
     - 42
     - 376
     - 257
     -
     -
   * - via
     - 40
     -
     -
     - 222
     - 69
   * - met2
     - 42
     - 262
     - 102
     -
     -
   * - via2
     - 24
     -
     -
     - 84
     - 27
   * - met3
     - 24
     - 130
     - 26
     -
     -
   * - via3
     - 14
     -
     -
     - 34
     - 10
   * - met4
     - 14
     - 18
     - 6
     -
     -

The router touches li1 only through the landing pads of the mcon vias on
the spares' pins, and met4 through 18 short wires of the long nets. A
route held below met4 would have saved one mask, but lowering the top
layer on a routed database stops at its old guides, so we kept the flow's
layers.

Checks
------

The stage's router ended with 0 violations, ``check_antennas`` found none,
so no jumper was needed, and ``check_placement`` passed. The hand-off's
abstract written from the 1.2 layout equals the one written from 1.1, and
the timing views agree with flat timing within 20 ps at every corner.

The layout netlist ``eco12.v`` was proved equal to the 1.2 RTL by the
project's equivalence check (``make equiv-1.2 EQUIV12_NETLIST=build/hap/eco12.v``),
EQUIVALENT in 17 minutes with the job of 1.0, registers free and no reset
named. A first try that named the resets was based on a misread log (that
of the 1.0 netlist against the 1.2 RTL, which ends INCONCLUSIVE, exit 2)
and was taken back.

Bench
-----

``eco/bench_1_2.patch`` changes the model, the cases and the bench. Every
``STATUS`` read of every run is now held to the model, with bit 2 free only
while the read itself shows the clipping frame in progress. The new case
``rcv_clip`` preloads overlap-state words over the ring so that output sums
of exactly 32,767 and -32,768 and of 32,768 and -32,769 occur, and the same
four values on overlap-state words, which must not set the flag. The test
reads, clears, clears in mid-frame, resets the ring alone and then the
core. On the 1.1 netlist (``eco.v``), where bit 2 reads 0, it fails with 15
errors and every receiver sample still right::

    BENCH FAIL after frame 1, an output sum of 32768: STATUS 00000201, receiver clip flag clear, expected set (time 727633.40 ns, cycle 56758)
    BENCH FAIL after frame 3, an output sum of -32769: STATUS 00000401, receiver clip flag clear, expected set (time 776033.40 ns, cycle 60533)
    BENCH FAIL 15 errors

A clip and a clear in one cycle cannot be aimed at from the ports, so the
register block has a unit bench (``tb/unit/regs``) that puts them in the
same cycle, with the flag at 0 and at 1. ``make -C tb/unit/regs`` runs it
on the 1.2 block and on a copy in which the clear wins, which must fail::

    BENCH FAIL clip at edge 317, clear at edge 317, flag 0 before: STATUS 00000001, flag 0, expected 1 (edge 328)
    BENCH FAIL clip at edge 770, clear at edge 770, flag 1 before: STATUS 00000001, flag 0, expected 1 (edge 781)
    BENCH FAIL 2 errors

Sign-off
--------

A whole run of ``signoff run signoff/hap12.toml --record`` on the 1.2
layout ended in ``SIGNOFF PASS hap12`` (30 checks passed, 31.5 minutes).
Its frozen table against ``eco.def`` kept the ports, base layers,
placement, clock tree (the flag's flip-flop excepted), pins, pin order,
outline, met5 and via4, and its goals were met::

    PASS  frozen       10 of 10 items passed, 283 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hap12: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release run)
     - 1.2
   * - cells added, removed, moved, resized
     - 880, 0, 0, 0 against 1.0
     - 0, 0, 0, 0 against 1.1
   * - nets rerouted
     - 378
     - 44
   * - setup slack, ss
     - +1.360 ns
     - +1.129 ns
   * - hold slack, ff and ss
     - +0.135 ns, +0.552 ns
     - +0.107 ns, +0.531 ns
   * - power, busy window
     - 71.0 mW
     - 71.0 mW
   * - static IR drop
     - 0.21%
     - 0.21% (3.7 mV)
   * - DRC, LVS, antenna
     - clean
     - clean
   * - line and branch coverage
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The bench ran 11 runs of the design's own bench and the register block's
unit bench. The gate-level check ran every run on the synthesized and the
final netlist from three random starts and from all ones. Its longest
single run was the workload from random start 3 on the final netlist, at
676 s against its limit of 30 minutes (20 minutes with ``patience = 1.5``,
raised because the same run took 17 of 20 minutes in 1.1); ``test=rcv_clip``
took at most 72 s. The mutant draw of 1.2 is that of 1.0 and puts no mutant
in the flag's logic, which the unit bench and ``test=rcv_clip`` test. Its
five survivors are those of 1.0, discussed in the design review.

Project checks
--------------

``make project-checks-1.2`` on the 1.2 layout, with the patched testbench
and cases, passed every check::

    PASS four-state: stitched netlist (build/hap/eco12.v): 0 unknown of 401272 control output samples after reset in 3 runs
    PASS reference: 256 receiver samples (237 distinct values) of the workload run bit-identical between the sky130 and IHP netlists
    PASS idle power: idle 3.006 mW against busy 27.740 mW, 10.8% against 15% (eco12.def, extracted parasitics, typical corner)
    PASS scan: 8 of 8 chains shift 256 bits through exactly their length (10300 flip-flops)
    PASS utilization: placed 49.9% of the core, 45.0% at the start against 45%, aspect 1.50:1

The reference match compares the 1.2 IHP reference (setup +3.332 ns at
slow by ``make timing-ihp-1.2``) with the 1.2 layout's netlist.

Not checked
-----------

* When this record was written, ``make signoff`` with its 1.2 steps had
  not run end to end; its steps were run one by one as recorded here. The
  release run of 1.2 at 31124f0 later ran it end to end from a clean clone
  (Release run 1.2, in ``runs/hap_release_1_2.rst``), and found that the
  IHP design description of 1.2 lacked the folder of the patched cases.
* No mutant was drawn in the new logic, and no other seed was run.
* No test aims a ring reset at a write of ``STATUS``.
* The figures through the SRAM macros rest on its typical view only.
* The changed region has no dynamic drop analysis, as in 1.1.
