POTOO-RNG timing budgets
========================

Each of the four copies of ``potoo_corr`` is closed on its own against one
set of port budgets, and the top is then closed against the partition's
timing views. A budget is the delay outside a block, counted from the mean
clock arrival at its registers. ``T`` is the period of ``clk``, 7.692 ns in
``func`` and ``mbist`` in the 130 MHz grade and 40 ns in ``shift``. With
0.26 ns of setup uncertainty a single-cycle path at 7.692 ns has 7.432 ns.
Release 1.2 used the same budgets with ``T`` at 8.695 ns.

Partition budgets
-----------------

=========================================  ===  ==============  ===
Ports                                      Dir  Outside (max)   Min
=========================================  ===  ==============  ===
``rst_n``, ``smp_*``                       in   5.0 ns          0
``seed_load``, ``seed_state``              in   5.0 ns          0
``ctl_*``, ``bist_start``                  in   5.0 ns          0
``seed_next``, ``seed_next_valid``         out  5.0 ns          0
``res_*``, ``bist_done``, ``bist_fail``    out  5.0 ns          0
``tlm_in``                                 in   T / 2           0
``tlm_out``                                out  T / 2           0
``scan_en``, ``scan_mode``, ``scan_in``    in   0.4 T + 2.0 ns  0
``scan_out``                               out  0.4 T + 2.0 ns  0
=========================================  ===  ==============  ===

Registered boundary
~~~~~~~~~~~~~~~~~~~

Every functional south-edge input is registered in ``corr_ingress`` at the
pin cluster, and every functional south-edge output leaves a register. The
longest path on the top's side is the sample broadcast to ``u_corr0``. It
leaves the capture register (0.36 ns clock to output), passes the pair
select (0.7 ns) and about 3.1 mm of repeated wire (1.8 ns), 2.9 ns in all
at global route (plan, section "Sample broadcast"). The partition needs
about 0.6 ns for its input buffer and the boundary register's setup. A
budget of 5.0 ns leaves the partition 7.432 - 5.0 = 2.43 ns, so the top
keeps about 2.1 ns spare and the partition about 1.8 ns, which also covers
the skew between the top's clock tree and the partition's. Seeds, results
and the MBIST status return over the same distance into registers at the
top and take the same budget. ``rst_n`` comes from the core reset synchronizer in the top's band
and is timed like the broadcast.

The minimum delays are 0, so hold at the boundary registers is closed inside
the partition without credit for the top's wire.

Telemetry
~~~~~~~~~

The telemetry ports are not registered at the boundary. Each partition has
one station at mid-width, so neighbouring stations are a partition pitch
apart (about 1,420 um), and each port takes half of that path and half of
the cycle, 3.846 ns at 7.692 ns. Inside, 3.846 - 0.26 = 3.586 ns remain for
about 710 um of wire and the station's clock to output or setup, about 1 ns
in all. The top's edge stations stand closer to the row than a neighbour's
station, so the budget also holds at ``u_corr0`` and ``u_corr3``.

Scan
~~~~

The top's scan ports have 16 ns of the 40 ns shift clock, which is 0.4 T.
Up to about 2.7 mm of wire lie between a top scan port and a partition's pin
cluster, taken as 2.0 ns. A partition scan port therefore allows
0.4 T + 2.0 ns outside, which is 18 ns in ``shift`` and
0.4 x 7.692 + 2.0 = 5.077 ns at the functional clock, where the flow closes
the shift paths of ``scan_in`` and ``scan_out``. The 130 MHz sign-off
configuration states 5.076 ns, just under the SDC's 5.0768 ns, so that the
SDC is never easier than the budget it is checked against. In ``shift`` only
``scan_mode`` is held, at 1. ``scan_en`` is timed as a port with its shift
budget (16 ns at the top, 18 ns at the partition), so its buffer tree to
every scan enable pin, the shift and the capture cycle are all timed at
40 ns. In ``func`` and ``mbist`` both are held at 0. At the top ``scan_en``
also reaches chain 7 on ``hk_clk``. The one-period bounds between the two
clocks name the launching registers, so this port path is timed at the shift
clock against its own budget rather than bounded as a crossing, which no
bound of 7.692 ns could meet behind a 16 ns input delay.

Top-level ports
---------------

The top's budgets are the specification's. Three choices fill the modes that
it leaves open:

* In ``shift`` the functional ports keep their functional budgets
  (``smp_*`` 3.5 ns in, ``rng_*`` 3.9 ns out, ``tlm_in`` 4.8 ns,
  ``tlm_out`` 4.3 ns), which the 40 ns clock meets with room.
* In ``func`` and ``mbist`` the scan ports keep the shift share of the
  period, 0.4 T (3.077 ns). The scan flops time their scan inputs whether or
  not ``scan_en`` selects them, so these ports need a budget in every mode.
* Chain 7 runs on ``hk_clk``, so ``scan_in[7]`` and ``scan_out[7]`` are
  timed against ``hk_clk`` at 16 ns in every mode. All other scan ports are
  timed against ``clk``.

The budgets are given in ns and do not scale with the period. After the
0.26 ns of uncertainty, the block keeps 7.692 - 0.26 - 3.5 = 3.93 ns after
``smp_*``, 2.63 ns after ``tlm_in``, 3.53 ns before ``rng_*`` and 3.13 ns
before ``tlm_out`` in ``func`` and ``mbist``.

Crossings and resets
--------------------

``hk_clk`` and ``clk`` are asynchronous. Every path between them is bounded
to one ``clk`` period (7.692 ns, the grade's limit on such bounds) by
``set_max_delay -ignore_clock_latency``, and its hold check is dropped. No
clock groups or full false paths are used, so a crossing whose synchronizer
is lost still shows up as a long path.

===========================  ==============  ======================================
Signal                       Into            Scheme
===========================  ==============  ======================================
``u_reg_port.req_hk``        ``clk``         two flops in ``u_req_sync``
``u_reg_port.ack_core``      ``hk_clk``      two flops in ``u_ack_sync``
``u_rst_core.stage2_q``      ``hk_clk``      two flops in ``u_core_ready``
``u_reg_port.hold_*``        ``clk``         held, read while ``req_core`` is high
``u_reg_port.rdata_core``    ``hk_clk``      held through a core reset, loaded once
                                             ``ack_hk`` is high
``u_reg_port.err_core``      ``hk_clk``      held through a core reset, loaded once
                                             ``ack_hk`` is high
``rst_n``                    ``clk``         ``u_rst_core``
``hk_rst_n``                 ``hk_clk``      ``u_rst_hk``
===========================  ==============  ======================================

``rst_n`` and ``hk_rst_n`` have no input delay. Each is bounded to 7.692 ns
from its port, with its hold check dropped. ``rst_n`` reaches only the first
flop of ``u_rst_core``, which has no reset of its own. ``hk_rst_n`` reaches
only the clears of ``u_rst_hk``, except in ``shift``, where ``scan_mode``
routes it straight to the housekeeping registers. The sign-off configuration
lists the reset scheme for ``func`` and ``mbist`` only, because ``shift``
bypasses the synchronizer.

Modes
-----

The clocks and the signals held in each mode are given in the plan, section
"Clocks and modes". A mode file sets its case analysis and then reads the
level's flow SDC, so all modes share the clocks, derates, drivers, loads,
budgets and exceptions. Each mode file first sets ``timing_mode`` to the
mode's name, and the ``shift`` file also sets ``core_period`` to 40 ns
before it reads the flow SDC.

In ``mbist`` the BIST enables are held at 1 on the macros' own pins
(``A_BIST_EN``, and ``B_BIST_EN`` of the two-port segment store). The kit's
Liberty gives these pins no timing arc and conditions no arc on them. The
functional pins' checks depend on ``A_MEN``, ``A_WEN`` and ``A_REN``, the
BIST pins' checks on ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``, and
the read data is timed from ``A_CLK`` alone. Both pin sets are therefore
timed in every mode, and the case analysis marks the mode without removing a
path. The quiet cycles around a change of the enable are checked by the
wrappers' assertions, since timing cannot see them. The pins are found by the
macros' cell names, because synthesis names the registers that drive them.

================================  ==========================================
File                              Use
================================  ==========================================
``constraints/potoo_corr.sdc``    partition flow SDC, functional timing with
                                  ``scan_en`` and ``scan_mode`` free
``constraints/potoo_rng.sdc``     top flow SDC, likewise
``constraints/*_func.sdc``        sign-off mode ``func``
``constraints/*_shift.sdc``       sign-off mode ``shift``
``constraints/*_mbist.sdc``       sign-off mode ``mbist``
================================  ==========================================

The flow repairs against the flow SDC, which holds nothing. Every path of
the three modes is a path of the flow SDC, because case analysis only
removes paths, and the flow SDC times each of them at least as hard: the
core period of 7.692 ns is below the shift clock's 40 ns, the scan data
ports' budgets at the core period (3.077 ns at the top, 5.077 ns at the partition)
leave less of the cycle than their shift budgets, and hold does not depend
on the period. A netlist that meets the flow SDC therefore meets every mode.

Scan controls
~~~~~~~~~~~~~

``scan_en`` changes only in ``shift``, where 24 ns (top) or 22 ns
(partition) of the 40 ns clock remain after its input delay, and
``scan_mode`` changes only between modes, with the clocks stopped. Timed
with the share of the core period that the other scan ports keep in
``func`` (0.4 T at the top, 0.4 T + 2.0 ns at the partition), their trees to
every scan enable, clock gate and reset bypass were buffered for a cycle
that neither port ever sees. The flow, which sets no ``timing_mode``,
therefore gives both ports no input delay, and with it the whole core
period. That is still less than ``shift`` leaves ``scan_en``, so the rule
above holds for them too. Each mode file times them as the mode needs:
``func`` and ``mbist`` hold both at 0, and ``shift`` holds ``scan_mode`` at
1 and times ``scan_en`` at 40 ns behind 16 ns (top) or 18 ns (partition) of
input delay.

The shift budget cannot be carried into the flow as a negative input delay
against the core clock. A first form did so with the shift mode's 24 ns and
22 ns, which put the minimum input delay above the maximum, and the flow
read hold misses of -15.7 and -16.2 ns from these ports at global route
(development build 82b79f6).

Limits of the constraints
-------------------------

The budgets are not checked against each other across the levels. Flat timing
of both levels together is the check that they add up.
