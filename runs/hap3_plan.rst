Release 3.0: the plan
======================

Release 3.0 runs ``clk_core`` at 98.304 MHz (10.17 ns) with the function,
cycles, outline, pins and abstract of 2.1. Before any 3.0 layout we timed the
routed layout 2.1-1 at the new clock and sorted every endpoint into classes,
so that each class gets a fix whose gain and area can be checked later.

``make plan-3.0`` (``flow/hap3_plan.mk``) made every figure below. It runs
sign-off's slack item on ``build/hap21_layout/final.def`` with the 3.0 limits
and constraints (``signoff/hap3_plan.toml``), then one OpenSTA session per
mode and corner on sign-off's own parasitics, with the constraints' 5% OCV
and the SRAM's 10% derate (``flow/plan3_timing.tcl``). Each session lists the
worst path of every endpoint, and ``flow/plan3_classes.py`` sorts them. The
worst path of each class was then read in full at ss (setup) and ff (hold).

Sign-off's own verdict on 2.1-1 at 10.17 ns:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 114 s
           fail setup/func/ss_100C_1v60: -1.3312 ns (at least 0), u_chain.u_nr.timeline[0]$_DFF_PP0_/Q
           to u_chain.pp0_high[23]$_DFF_P_/D; 1435 of 21702 endpoints miss, by 992 ns in all
   figures: period_ns=10.17 setup_slack_ns=-1.3312 hold_slack_ns=0.10963

Classes
-------

Only setup at ss fails, and only in two classes. Hold at ff keeps 2.1's
+0.110 ns, since the period does not enter it, and shift mode keeps its
50 ns clocks.

.. list-table:: Endpoints at ss (setup) and ff (hold), functional mode
   :header-rows: 1

   * - Class
     - Setup ss worst (ns)
     - Failing
     - Hold ff worst (ns)
   * - data paths
     - -1.331
     - 1,433 of 20,180
     - +0.110
   * - gate enables (clock gate GATE pins)
     - -1.279
     - 2 of 669
     - +0.257
   * - port paths
     - +1.009
     - 0 of 206
     - +0.124
   * - SRAM half-cycle read paths
     - +3.210
     - 0 of 256
     - +5.383
   * - SRAM inputs
     - +8.020
     - 0 of 336
     - +0.192
   * - crossings
     - +8.425
     - 0 of 81
     - not checked
   * - reset recovery and removal
     - +2.458
     - 0 of 1,014
     - +0.152

In shift mode no endpoint fails at either corner (setup +23.8 ns or more,
hold +0.110 ns at ff).

.. list-table:: Failing setup endpoints at ss by slack
   :header-rows: 1

   * - Class
     - below -1.00
     - -1.00 to -0.75
     - -0.75 to -0.50
     - -0.50 to -0.25
     - -0.25 to 0
   * - data paths
     - 218
     - 506
     - 320
     - 227
     - 162
   * - gate enables
     - 1
     - 0
     - 0
     - 1
     - 0

The failing data paths spread over every arithmetic unit, by about the same
amount, because 2.1 was synthesized for 12.82 ns and synthesis spent its
slack on area everywhere.

.. list-table:: Failing data paths by unit
   :header-rows: 1

   * - Unit
     - Failing
     - Worst (ns)
     - Worst stages
   * - shared multiplier (``u_chain``)
     - 91
     - -1.331
     - ``pp0_high``, ``pp0_low``, ``pp1_low``
   * - canceller lanes (``u_fbc``, both)
     - 668
     - -1.261
     - ``s1_0_high``, ``s1_1_high``, ``power_delta``, ``m1_*``
   * - butterfly and its multipliers
     - 251
     - -1.210
     - ``u_mult_re_re.low_q``, ``u_mult_im_im.low_q``, ``b_im``
   * - filterbank control and accumulators
     - 63
     - -1.189
     - ``mult0_b``, ``acc0``
   * - noise reduction
     - 41
     - -1.131
     - ``n_new``, ``n_delta``, ``s_new``
   * - filterbank multipliers
     - 51
     - -1.109
     - ``u_mult1.high_q``, ``u_mult0.low_q``
   * - beamformer
     - 126
     - -1.084
     - ``w_new``, ``p1_delta``, ``y_re``
   * - register block
     - 1
     - -1.055
     - ``rcv_clipped_q``
   * - compressor
     - 22
     - -1.050
     - ``l_new``, ``level_delta``, ``gain_log``
   * - reciprocal
     - 117
     - -0.985
     - ``stage_remainder``, ``stage_quotient``
   * - sequencer
     - 2
     - -0.153
     - ``frames``

Worst paths
-----------

* Data path, shared multiplier (-1.331 ns): from the noise reduction's
  ``timeline[0]`` through the unit's operand select (two inverters, a
  ``buf_6`` to 22 loads, an ``a22o``/``a31oi``/``nand4`` tree and an
  ``or2b_4`` to 17 loads, 4.4 ns from the clock pin) into the 17 by 9
  product: three gates of partial product, a carry through three ``fa_2``
  cells (0.8 to 1.2 ns each) and eight gates of the final add to
  ``pp0_high[23]``. Wires add little; the largest net is 0.13 pF, on the
  operand select. Data arrives 10.59 ns after the launching clock pin.
* Data path, canceller lane (-1.261 ns): from ``slot_cycle[4]`` through the
  slot decode (``nor2``, two ``and2_4``, an ``inv_12`` to 60 loads) into the
  first product stage, a ripple of ``fa_1``/``fa_2`` cells, to
  ``s1_0_high[19]``. This is the lane's second multiplier stage that the
  review named.
* Data path, butterfly multiplier (-1.210 ns): ``b_re[0]`` through a chain of
  two ``buf_4`` and an inverter (0.8 ns of fan-out to 16 product rows), then
  seven full adders in series (``fa_1``/``fa_2``, 0.75 to 1.06 ns each) to
  ``u_mult_re_re.low_q[22]``.
* Data path, reciprocal (-0.985 ns): the remainder update of one divider
  stage, a 20-gate ``o21ai``/``a21oi`` carry chain with one full adder.
* Gate enable, ``u_cg_in_buf`` (-1.279 ns): ``mic0_valid`` arrives 5.8 ns
  after the mean, passes the port buffer (a ``clkdlybuf4s25_1``, 0.46 ns),
  four gates at the west edge, then two inverters that drive 0.10 pF each
  (0.59 ns) across to the gate at the trunk, and the spare ``or2_1``
  (0.55 ns). The gate's clock pin is about 2.05 ns ahead of the registers'
  mean, so after 0.4 ns of uncertainty and 0.40 ns of setup only 1.17 ns
  remain for 2.45 ns of buffer, logic and wire.
* Gate enable, ``u_cg_out_buf`` (-0.317 ns): ``rcv_ready`` (5.1 ns) through
  the output buffer's read logic to its gate, whose clock pin is 1.21 ns
  ahead.
* Port path (+1.009 ns): ``rcv_ready`` to ``u_out_buf.busy_q[1]``.
* SRAM read path (+3.210 ns): ``u_mem_taps_a`` read data after the falling
  edge to ``rdata[11]``.
* Reset recovery (+2.458 ns): ``u_rst_core.stage2_q`` to a canceller lane
  register's ``RESET_B`` through the reset tree.
* Hold (+0.110 ns at ff): ``u_in_buf.g_mic[1].entry_q[6][4]`` to the scan
  input of ``u_fbank.fbst_wdata[27]``, a scan hop, unchanged from 2.1.

Clock gate leads
----------------

Placement has no tree, so each gate's clock pin is given its lead over the
registers' mean arrival in 2.1-1 at ss as a clock latency
(``constraints/hap3_gates.sdc``), and synthesis uses the same figures.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin (ns)
     - Lead (ns)
   * - ``u_cg_mem``
     - 0.841
     - 2.83
   * - ``u_cg_chain``
     - 1.143
     - 2.53
   * - ``u_cg_fbank``
     - 1.519
     - 2.15
   * - ``u_cg_in_buf``
     - 1.620
     - 2.05
   * - ``u_cg_out_buf``
     - 2.460
     - 1.21
   * - ``u_cg_seq``
     - 2.452
     - 1.22
   * - ``u_regs.u_cg_regs``
     - 2.347
     - 1.32

The registers' mean is 3.672 ns.

Area budget
-----------

The core is fixed at 2,566.34 by 1,710.88 um (4,390,700 um2) with 1,525,700
um2 of macros, and the project's utilization check allows a start of 45.0
+/- 0.5%. Synthesized cells may therefore take at most 472,119 um2. The 2.1
netlist has 448,899 um2 by that check, which leaves 23,220 um2 (5.2%).

Three trial runs of the 3.0 synthesis script on the 2.1 RTL settled its
settings (``build/hap3x``, ``build/hap3a``, ``build/hap3b``, each about one
minute on 8 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Area (um2)
     - Start
     - Synthesis estimate
   * - late derate 1.10, reset input at half the period
     - 47,565
     - 475,126
     - 45.57%, fails
     - missed by 0.58 ns, latest path the core reset to a ``SET_B``
   * - late derate 1.10, reset input at 0.3 of the period
     - 50,461
     - 487,929
     - 45.86%, fails
     - missed by 0.41 ns
   * - late derate 1.05, reset input at 0.3 of the period
     - 45,557
     - 466,938
     - 45.38%, passes
     - missed by 0.35 ns, latest path ``mic0_valid`` to ``u_cg_in_buf``

With half a period on the reset, its tree was synthesis's latest path and
relaxed every other one. The third trial is the 3.0 setting. It spends
18,039 um2 on the data paths and leaves 5,181 um2 for RTL changes. A prefix
final adder costs 700 to 1,900 um2 over the ripple that it replaces, so at
most three to seven such adders fit, and only where layout leaves a path
failing.

Planned fixes
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Expected gain
     - Cell area
   * - data paths
     - synthesis at 10.17 ns with the sign-off derate and the gates' early
       clock, placement timed with the gates' leads, the flow's repair at
       ss and ff after the tree
     - all 1,433 endpoints; the trial's latest data path is within the
       synthesis estimate
     - +18,039 um2 (synthesis), repair cells on top
   * - data paths left failing after layout
     - a prefix final adder or the operand select moved behind a unit's own
       register, inside the existing stages, with a proof against 2.1
     - up to the adder's ripple, about 1 to 2 ns
     - 700 to 1,900 um2 each, within 5,181 um2
   * - gate enable ``u_cg_in_buf``
     - clock side first: the gate and its OR are no longer fixed at the
       trunk, so the placer puts them beside the input buffer's registers
       at the west edge; the gated branch is then short and the gate's
       clock pin later, and the enable no longer crosses half the core
     - about 0.9 ns of lead and 0.6 ns of wire
     - none
   * - gate enable ``u_cg_out_buf``
     - the flow's repair on the enable logic; the gate beside its registers
       as above if that is not enough
     - 0.3 to 0.5 ns
     - tens of um2
   * - port paths, SRAM read paths, crossings, reset recovery, hold, shift
     - none; watched at the clock tree stage with propagated clocks
     - 
     - 

Placement is judged on data paths with placed slack at ss within 5% of the
period (-0.51 ns). Gate enables, port paths and tree changes are judged at
the clock tree stage at ss and ff, and routing starts only when that stage
reads no negative slack in any class.

The sorting script stops on a table line that it cannot parse: a copy of
the ss table with one line cut to three fields ended with ``unparsed line``
and exit status 1.
