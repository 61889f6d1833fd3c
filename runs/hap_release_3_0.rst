Release run 3.0
===============

Release 3.0 is commit 009c4e3: the release run below, from a clean clone of
it, passed.

The release run
---------------

Commit 009c4e3 was cloned into a fresh folder with an empty build folder,
and the three commands ran there one at a time on 25 December, nothing else
running on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (UTC)
     - Result
   * - ``make signoff`` (start 14:21)
     - 15:19
     - 58.2 min, exit 0, "signoff: open: every step passed but these
       items, listed in tb/pending" with the row ``spares-report-3.0``
   * - in it: 1.0, 1.1, 1.2, 2.0 and 2.1 layouts, ``make check-releases``
     - 14:31
     - ``final.def``, ``eco.def``, ``eco12.def``, ``hap2/final.def`` and
       the 2.1 ``final.def`` and ``final.gds`` OK against
       ``flow/releases.sha256``
   * - in it: 3.0 synthesis for both kits, layout and GDS
     - 14:31
     - ``hap3_layout/final.def`` sha256 f99504ae..., ``final.gds``
       502745f9..., equal to layout 3.0-1
   * - in it: equivalence of the 3.0 synthesis, the 3.0 ``final.v`` and
       the 3.0 IHP synthesis with the 3.0 RTL
     - 14:32
     - equivalent, each
   * - in it: gate proofs, bad copies, redundant terms, module proofs,
       lockstep bench, ``make timing-ihp-3.0``
     - 14:34
     - every gate proved (8 s); every bad copy failed its proof (36 s);
       20 of 23 redundant terms proved, 3 resting on the sequencer as
       listed; no module of 3.0 differs from 2.1, and the narrowed lane
       failed its proof while the moved lane proved (6 s); 24 of 24
       lockstep runs passed (45 s); IHP setup +1.930 ns at slow
   * - in it: ``signoff run signoff/hap3.toml``
     - 15:05
     - SIGNOFF PASS hap3, 30 passed, record 22 of 22; setup +0.283 ns,
       hold +0.111 ns, 88.02 mW, 45,549 cells (31.7 min)
   * - in it: ``signoff run signoff/hap3_ihp.toml --only
       lock,design,bench,size,coverage,mutants``, then ``--early``
     - 15:09
     - PARTIAL, 5 passed, mutants OPEN on the ``tool:`` row (25 of 30,
       the same seven survivors as 2.1); early run PARTIAL, 4 passed
   * - in it: ``make project-checks-3.0``
     - 15:19
     - four-state, reference 256 of 256, scan 8 of 8, utilization 45.4%,
       gate duty (``u_cg_in_buf`` 14 of 24,582 idle cycles, 0.057%) and its
       always-open copy, gated clocks and their held-open copies, shift
       hold at ff (+0.121 ns) and its bad copy passed; idle power 3.0
       0.766 mW against busy 33.484 mW (2.3%, frame average 2.162 mW) and
       2.1 0.537 against 25.335 mW in the same run; the 2.0 spare rule
       open as listed
   * - ``make -j2 handoff`` (start 15:19)
     - 15:25
     - 6.0 min, exit 0: the views of 3.0 at 10.17 ns and of the IHP 3.0
       reference, read back; every timed port within 11.7 ps (ss), 3.5 ps
       (tt) and 2.1 ps (ff) of flat timing; the abstract equal to 1.2's but
       for 48 pins' antenna figures
   * - ``signoff run signoff/hap3.toml --release`` (start 15:25)
     - 16:01
     - 36.0 min, SIGNOFF PASS hap3, 30 passed (frozen, rebuilt, levels and
       faults not applicable), record 22 of 22; setup +0.283 ns at ss, hold
       +0.111 ns at ff, 88.02 mW; mutants on the locked bench alone 86.7%
       and 90%, the same six survivors as 2.1

The 3.0 DEF and GDS of this run are byte-equal to those of layout 3.0-1 in
the working build, and ``flow/releases.sha256`` now holds them, so ``make
check-releases`` covers 3.0. Run with the new list in the release build it
passed, and it failed on a copy with the first digit of the 3.0 DEF's sum
changed.

.. list-table:: Step times of ``make signoff`` (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - Step
     - Seconds
   * - 1.0, 1.1, 1.2, 2.0 and 2.1 layouts
     - 109, 30, 108, 61, 119
   * - 3.0 synthesis, layout and GDS
     - 170
   * - release checksums
     - 1
   * - equivalence of 3.0 (synthesis, layout, IHP)
     - 16, 17, 14
   * - gate proofs, bad copies, redundant terms
     - 8, 36, 16
   * - module proofs and their narrowed copy
     - 0, 6
   * - lockstep bench, IHP timing
     - 45, 6
   * - ``signoff run signoff/hap3.toml``
     - 1,901
   * - IHP 3.0 reference in sign-off, then early
     - 175, 25
   * - project checks of 3.0
     - 630

``make signoff`` took 58.2 min, against 80.3 min in the release run of 2.1,
which still signed off 2.1 with its proofs in full. It now rebuilds the
earlier releases to their checksums in 7.1 min and spends the rest on 3.0,
31.7 min of it in the sign-off run.

In the hand-off's wrapper, which counts the port budgets from the
wrapper's own clock port, the worst setup at ss is -2.171 ns at
``rcv_data[10]`` (2.1: +0.501 ns), because the block's insertion delay now
exceeds what the 5.1 ns output budget leaves of 10.17 ns. Counted from the
registers' mean arrival, as sign-off counts, every port meets its budget.
The integration notes say that the chip must balance its tree to the
block's insertion delay.
