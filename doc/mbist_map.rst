POTOO-RNG MBIST map
===================

POTOO-RNG has five MBIST regions: the top and the four partitions
``u_corr0`` to ``u_corr3``. Each region has one ``mbist_engine`` instance
named ``u_mbist``. On an accepted ``MBIST_START``, ``u_mbist_ctrl`` pulses
``bist_start`` to all five engines in the same cycle. A partition registers the
pulse at its boundary, so its engine starts one cycle after the top's.

Macros
------

Every macro sits in a wrapper as instance ``u_macro``. The engines drive only
the BIST pins of a macro, and the functional pins keep their own pin
registers.

=============  ===================================  ==================================  =====================  =====  ==============
Region         Macro                                Instance                            Engine                 Sweep  ``MBIST_FAIL``
=============  ===================================  ==================================  =====================  =====  ==============
top            ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``u_smp_buffer.u_buf0.u_macro``     ``u_mbist``            0      0
top            ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``u_smp_buffer.u_buf1.u_macro``     ``u_mbist``            0      1
top            ``RM_IHPSG13_1P_256x48_c2_bm_bist``  ``u_code_table.u_table.u_macro``    ``u_mbist``            0      2
``u_corr<p>``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  ``u_corr<p>.u_seg.u_macro`` port A  ``u_corr<p>.u_mbist``  0      3 + 3p
``u_corr<p>``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  ``u_corr<p>.u_seg.u_macro`` port B  ``u_corr<p>.u_mbist``  1      3 + 3p
``u_corr<p>``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``u_corr<p>.u_bank0.u_macro``       ``u_corr<p>.u_mbist``  0      4 + 3p
``u_corr<p>``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``u_corr<p>.u_bank1.u_macro``       ``u_corr<p>.u_mbist``  0      5 + 3p
=============  ===================================  ==================================  =====================  =====  ==============

The engine ports are numbered as in the RTL parameters. A port with
``SWEEP2`` set runs in the second sweep, and a port with ``SHORT`` set is held
off while address bit 8 is set.

=====================  ====  ========================  ==========  =========
Engine                 Port  Macro pins                ``SWEEP2``  ``SHORT``
=====================  ====  ========================  ==========  =========
top ``u_mbist``        0     ``u_buf0`` ``A_BIST_*``   0           0
top ``u_mbist``        1     ``u_buf1`` ``A_BIST_*``   0           0
top ``u_mbist``        2     ``u_table`` ``A_BIST_*``  0           1
partition ``u_mbist``  0     ``u_seg`` ``A_BIST_*``    0           0
partition ``u_mbist``  1     ``u_seg`` ``B_BIST_*``    1           0
partition ``u_mbist``  2     ``u_bank0`` ``A_BIST_*``  0           0
partition ``u_mbist``  3     ``u_bank1`` ``A_BIST_*``  0           0
=====================  ====  ========================  ==========  =========

Order and sweep
---------------

Each sweep runs March C- over addresses 0 to 511 on every port of the sweep at
once:

#. up (w0)
#. up (r0, w1)
#. up (r1, w0)
#. down (r0, w1)
#. down (r1, w0)
#. up (r0)

One operation takes one cycle, so the operations of a sweep take
10 x 512 = 5,120 cycles. The data pins of a macro are driven from one
background register in its wrapper, so each word written or expected is all
zeros or all ones. The 256-word code table sees the same sequence on words 0
to 255 only.

The partition runs two sweeps. Sweep 0 takes port A of the segment store and
both power banks, and sweep 1 takes port B of the segment store alone. The two
ports of the segment store are never tested in the same cycle.

A read is compared three cycles after its read enable, when the word is in the
wrapper's capture register. A mismatch sets the port's fail bit, which holds
until the next start. The partition reports three bits on ``bist_fail``
(segment store, bank 0, bank 1), and its segment store bit is the OR of the
two ports.

Cycles
------

Before each sweep the engine spends 2 cycles raising the BIST enables, and
after it 2 cycles of tail. The last sweep is followed by 4 cycles of drain
before ``done``.

=============  ======  ================================
Region         Sweeps  Cycles from start to ``done``
=============  ======  ================================
top            1       2 + 5,120 + 2 + 4 = 5,128
``u_corr<p>``  2       2 x (2 + 5,120 + 2) + 4 = 10,252
=============  ======  ================================

``MBIST_CYCLES`` also counts the partition's boundary registers on
``bist_start`` and ``bist_done`` and the controller's own registers. The
testbench's ``mbist`` run reads 10,256, within the 25,000 cycles allowed.
