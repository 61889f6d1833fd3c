Release run 2.1
===============

Release 2.1 is commit 01de5f4: the release run below, from a clean clone of
it, passed. The two attempts before it are kept after it.

The release run
---------------

Commit 01de5f4 (main after the tool rows were tried again, last section)
was cloned into a fresh folder with an empty build folder, and the
three commands ran there one at a time on 25 December, nothing else running
on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (UTC)
     - Result
   * - ``make signoff`` (start 09:11)
     - 10:32
     - 80.3 min, exit 0, "signoff: open: every step passed but these
       items, listed in tb/pending" with the row ``spares-report-2.1``
   * - in it: 1.0, 1.1, 1.2 and 2.0 layouts, ``make check-releases``
     - 09:17
     - ``final.def``, ``eco.def``, ``eco12.def`` and ``hap2/final.def``
       OK against ``flow/releases.sha256``
   * - in it: 2.1 synthesis for both kits, layout and GDS
     - 09:20
     - ``hap21_layout/final.def`` sha256 5be1a843..., ``final.gds``
       b19c78f0..., equal to layout 2.1-1 for the third time
   * - in it: equivalence of ``eco12.v``, the 2.0 ``final.v``, the 2.1
       synthesis, the 2.1 ``final.v`` and the 2.1 IHP synthesis
     - 09:43
     - EQUIVALENT, each
   * - in it: gate proofs, bad copies, redundant terms, lockstep bench,
       ``make timing-ihp-2.1``
     - 09:46
     - every gate proved (12 s); every bad copy failed its proof (55 s);
       20 of 23 redundant terms proved, 3 resting on the sequencer as
       listed; 24 of 24 lockstep runs passed; TIMING PASS
   * - in it: ``signoff run signoff/hap21.toml``
     - 10:22
     - SIGNOFF PASS hap21, 30 passed, record 22 of 22; setup +1.319 ns,
       hold +0.110 ns, 68.72 mW, 40,915 cells
   * - in it: ``signoff run signoff/hap21_ihp.toml --only
       lock,design,bench,size,coverage,mutants``, then ``--early``
     - 10:26
     - PARTIAL, 5 passed, mutants OPEN on the ``tool:`` row (25 of 30,
       the same seven survivors); early run PARTIAL, 4 passed
   * - in it: ``make project-checks-2.1``
     - 10:32
     - four-state, reference 256 of 256, scan 8 of 8, utilization, gate
       duty (``u_cg_in_buf`` 14 of 24,582 idle cycles, 0.057%) and its
       always-open copy, gated clocks and their held-open copies passed;
       idle power 2.1 0.537 mW against busy 25.335 mW (2.1%), 2.0 2.655
       against 26.356 mW, 1.2 3.005 against 27.737 mW, all in the same
       run; the 2.0 spare rule open as listed
   * - ``make -j2 handoff`` (start 10:37)
     - 10:43
     - 6.0 min, exit 0: every view written and read back (port slacks
       within 0.76 ps of the committed constraints' at every corner), the
       views within 11.6, 4.2 and 3.3 ps of flat timing at ss, tt and ff,
       and "the abstract of 2.1 equals the one written from the 1.2
       layout" (98 parts in both, 0 pins with other shapes, 60 pins with
       other antenna figures)
   * - ``signoff run signoff/hap21.toml --release`` (start 10:46)
     - 11:19
     - 33.2 min, exit 0, SIGNOFF PASS hap21

The end of the ``--release`` run, as it printed it (the survivor notes and
most other notes left out)::

    PASS  bench        15 of 15 items passed, 72 s
    PASS  slack        42 of 42 items passed, 155 s
    PASS  corners      12 of 12 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  lvs          10 of 10 items passed, 985 s
    PASS  gatesim      22 of 22 items passed, 1075 s
    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 1251 s
            note: not a full proof: 850 of 31393 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1629 s
    PASS  power        4 of 4 items passed, 1851 s
    PASS  ir           2 of 2 items passed, 1976 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hap21: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the mutant check counts the locked bench alone (the
register block's unit bench is an extra bench, which a release does not
count): 26 of 30 caught over all modules (86.7%, 1 proved equivalent) and
18 of 20 in control logic (90%), with the six survivors that the design
review argues (numbered 0, 11, 17, 30, 96 and 100 in this draw). The
project's 850 random compare points of the rtl check stand as in 1.x.

After the run, ``flow/releases.sha256`` got the 2.1 DEF and GDS, and
``make check-releases`` with that list passed in the release clone's build
folder and failed on a copy with one digit of the GDS sum changed
("build/hap21_layout/final.gds: FAILED").

First attempt
-------------

Commit f6fb8ee was cloned into a fresh folder with an empty build folder,
and ``make signoff`` ran there alone (75.6 min, start 05:46 UTC). It failed
on one step, the mutant check of the 2.1 IHP reference, so ``make
handoff`` and ``signoff run signoff/hap21.toml --release`` were not run and
2.1 was not released from it.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (UTC)
     - Result
   * - 1.0, 1.1 and 1.2 layouts, the 2.0 layout
     - 05:52
     - rebuilt; ``make check-releases`` passed on all four checksums
   * - 2.1 synthesis for both kits, the 2.1 layout and GDS
     - 05:55
     - ``final.def`` sha256 5be1a843..., ``final.gds`` sha256 b19c78f0...,
       both equal to the development build of layout 2.1-1
   * - proofs of ``eco12.v``, the 2.0 ``final.v``, the 2.1 synthesis, the
       2.1 ``final.v`` and the 2.1 IHP synthesis
     - 06:18
     - EQUIVALENT, each
   * - gate proofs and their bad copies, lockstep bench
     - 06:20
     - every gate proved (9 s); every bad copy failed its proof (43 s); 24
       of 24 lockstep runs passed
   * - ``make timing-ihp-2.1``
     - 06:20
     - TIMING PASS, setup +3.333 ns at slow
   * - ``signoff run signoff/hap21.toml``
     - 06:58
     - SIGNOFF PASS hap21, 30 passed, record 22 of 22; setup +1.319 ns,
       hold +0.110 ns, 68.72 mW, 40,915 cells
   * - ``signoff run signoff/hap21_ihp.toml --only
       lock,design,bench,size,coverage,mutants``
     - 07:01
     - SIGNOFF FAIL: mutants 83.3% of 30 over all modules (25 caught, at
       least 85%), 90% of 20 in control logic
   * - ``signoff run signoff/hap21_ihp.toml --early``
     - 07:02
     - PARTIAL, every early item passed
   * - ``make project-checks-2.1``
     - 07:02
     - four-state, reference 256 of 256, scan 8 of 8, utilization, gate
       duty (and its always-open copy), idle power 0.537 mW passed; the
       2.0 spare rule open as listed
   * - end of ``make signoff``
     - 07:02
     - "signoff: failed: hap21_ihp"

The IHP draw of 2.1 differs from the sky130 draw, since the kit wrappers
differ, and two of its 30 mutants fall on the clock gates' enables in the
wrappers: survivor 18, the GATE pin of ``u_cg_fbank`` stuck at 1, and
survivor 21, the first input of the register block's spare OR stuck at 1.
Each leaves a gate open, which changes power and no port, so no bench run
can fail on it, and the check's own equivalence proof of each mutant gave
no answer within its 20 s CPU limit. With the five survivors that 1.x and
the sky130 draw share (10, 16, 27, 97, 101 in this list; see the design
review), that leaves 25 of 30. The sky130 draw of the same run has no
mutant on a gate enable and passes at 86.7%.

A bench that reads the gated clocks inside the design catches both
(``tb21/tb_gates_idle.sv``). As an extra bench of the configuration it
built and passed for coverage, but not for the mutant check, which
simulates a flattened netlist whose gated clocks have no names and whose
gate cells are named by their full path ("Can't find definition of
'u_mem_dly_b' in dotted scope"), so it is in neither configuration. A
mutant check of ``hap21_ihp`` at three times the time limits (``patience
= 3``, not committed) left the same seven survivors.

So the check cannot serve these two mutants, and they are listed as the
``tool:`` row ``hap21_ihp:mutants`` in ``tb/pending``. The bench stands in
as ``make check-gates-idle-2.1``, which runs it on the 2.1 RTL of both kits,
and ``make check-gates-idle-2.1-bad``, which runs it on two IHP copies that
hold the filterbank's gate and the register block's gate open, as mutants
18 and 21 do, and passes only when the bench fails on both (it did:
"clk_fbank rose 400 times", "u_regs.gclk rose 400 times"). Both run in the
project checks of 2.1 and in CI.

Second make signoff
-------------------

Commit 8d7bad4, with the row and the bench, was cloned into a fresh folder
with an empty build folder, and ``make signoff`` ran there alone (63.5 min,
start 07:23 UTC), then ``make -j2 handoff``. ``make signoff`` ended
"signoff: open: every step passed but these items, listed in tb/pending"
with the row ``spares-report-2.1``, exit 0:

* ``make check-releases`` passed on 1.0, 1.1, 1.2 and 2.0, and the 2.1
  layout came out byte-equal again (``final.def`` 5be1a843...,
  ``final.gds`` b19c78f0...);
* every proof EQUIVALENT; gate proofs, their bad copies and the redundant
  terms (20 of 23 proved, 3 resting on the sequencer) passed; 24 of 24
  lockstep runs; ``make timing-ihp-2.1`` TIMING PASS;
* SIGNOFF PASS hap21, 30 passed (setup +1.319 ns, hold +0.110 ns,
  68.72 mW, record 22 of 22); ``hap21_ihp`` PARTIAL with mutants OPEN on
  its ``tool:`` row, and its early run PARTIAL with every item passed;
* project checks of 2.1: four-state, reference 256 of 256, scan 8 of 8,
  utilization, gate duty and its always-open copy, gated clocks and their
  held-open copies, idle power 0.537 mW passed, the 2.0 spare rule open as
  listed.

``make -j2 handoff`` then passed in 5.4 min: every view written and read
back, the views within 11.6, 4.2 and 3.3 ps of flat timing at ss, tt and
ff, and the abstract equal to the one written from the 1.2 layout but for
the pins' antenna figures.

This is not yet the release run: ``signoff run signoff/hap21.toml
--release`` was not run in that clone, for lack of time in the session.

The release run above, at 01de5f4, did all three.

The tool rows tried again
-------------------------

Before the release run, on 25 December at bb58e0d (build folder of the
development clone), each ``tool:`` row of the IHP references was tried
again with the same sign-off version (1.6d):

* ``signoff run signoff/hap21_ihp.toml --only slack``, and the same for
  ``hap12_ihp`` and ``hap_ihp``: each OPEN on its row, "the configuration
  has no files.odb (the routed database; files.def serves too)", 0 s. The
  slack check still times only a routed layout, so the three rows stand.
* ``signoff run signoff/hap21_ihp.toml --only mutants`` (8 cores, 232 s):
  OPEN on its row, 25 of 30 caught (83.3%, 1 proved equivalent), the same
  seven survivors as before (10, 16, 18, 21 and 27 of the draw over all
  modules; 97 and 101 of the control draw). Survivors 18 and 21 are again
  the two held-open clock gates, so the row stands.
