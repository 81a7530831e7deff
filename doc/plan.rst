POTOO-RNG plan
==============

POTOO-RNG stores one coherent block of samples, correlates it against a local
long code at 1,024 half-chip phases (16 passes of 64), turns the 16 segment sums
of each phase into 16 Doppler bins, sums bin power over a dwell, finds the peak
and then tracks the code with a delay-lock loop. It runs on a 115 MHz core
clock in IHP SG13G2, with 15 SRAMs, MBIST in five regions and scan.

The ports and registers are specified in the interface document. This plan
gives the datapath arithmetic, the units, the timing of a pass, the floorplan,
the clocking and the budgets.

Datapath arithmetic
-------------------

``C`` is the number of correlators in a partition (``CORRELATORS``, 12, 14 or
16). A pass covers ``4C`` phases. All arithmetic is in two's complement
integers, and every result is exact unless a rounding is stated.

Long code
~~~~~~~~~

The generator is a 48-bit Fibonacci shift register. One step maps state ``s``
to ``{s[46:0], s[47] ^ s[46] ^ s[20] ^ s[19]}``, and the chip of a state is its
bit 47. The polynomial is x^48 + x^47 + x^21 + x^20 + 1, which is maximal, so
every state but 0 lies on one cycle of 2^48 - 1 chips. ``g_S[j]`` is the chip
of the state ``j`` steps after ``S``. A chip of 0 multiplies a sample by +1 and
a chip of 1 by -1.

Correlation
~~~~~~~~~~~

A block holds samples ``x[s]``, ``s`` = 0 to 2,047, with ``x = I + jQ`` and I
and Q in -8 to 7. A partition seeded with ``S`` gives its correlator ``k``
(0 to ``C`` - 1) the replica

    ``c_k[s] = g_S[ floor((s - k) / 2) + C/2 ]``

so correlator ``k`` lags correlator 0 by ``k`` half-chips. Segment ``m``
(0 to 15) is samples ``128m`` to ``128m + 127``, and its sum for correlator
``k`` is

    ``y_k[m] = sum over s in segment m of x[s] * (1 - 2 c_k[s])``

computed separately for I and Q. Each part lies in -1,024 to 1,024 and is
stored as 16 bits.

In pass ``q`` partition ``p`` covers phases ``4Cq + Cp`` to ``4Cq + Cp + C - 1``
(``phi``, in half-chips). For a code that starts at state ``R`` at sample 0 of
block ``TBL_BLOCK`` and arrives ``phi`` half-chips late, entry ``4q + p`` holds
``R`` stepped back by ``(4Cq + Cp + C) / 2`` chips. After the pass the
partition returns its state ``1024 - slip`` steps after the load.

Doppler transform
~~~~~~~~~~~~~~~~~

For each correlator the 16 segment sums ``x[m] = y_k[m]`` give 16 bins
``X[d]``, ``d`` = 0 to 15, by a radix-4 transform with one rounding. With
``m = 4 m1 + m2`` and ``d = d1 + 4 d2`` (each index 0 to 3):

#. ``Y[m2][d1] = sum over m1 of x[4 m1 + m2] * (-j)^(m1 d1)``, exact.
#. ``Z[m2][d1] = (Y[m2][d1] * T[m2 d1] + 512) >> 10``, real and imaginary
   parts rounded separately by an arithmetic shift, where
   ``T[e] = round(1024 cos(2 pi e / 16)) - j round(1024 sin(2 pi e / 16))``.
   The real part is ``(Yre Tre - Yim Tim + 512) >> 10`` and the imaginary part
   ``(Yre Tim + Yim Tre + 512) >> 10``.
#. ``X[d1 + 4 d2] = sum over m2 of Z[m2][d1] * (-j)^(m2 d2)``, exact.

``round`` rounds halves away from zero. The values of ``T`` are:

====  ==========  ==========
e     Re T[e]     Im T[e]
====  ==========  ==========
0     1024        0
1     946         -392
2     724         -724
3     392         -946
4     0           -1024
6     -724        -724
9     -946        392
====  ==========  ==========

``Y`` and ``Z`` fit in 14 bits and ``X`` in 16 bits for each part.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

A bin's power is ``P = min((Xre^2 + Xim^2) >> 12, 65535)``. The first block
of a dwell stores ``A = P``, and each later block ``A = min(A + P, 65535)``.
Bin ``(q, k, d)`` of a partition is stored in bank ``q[3]``, word
``{q[2:0], k[3:0], d[3:2]}``, bits ``16 d[1:0] + 15`` to ``16 d[1:0]``.

Peak search
~~~~~~~~~~~

On the last block of a dwell every bin's ``A`` is compared. The global phase of
bin ``(q, p, k, d)`` is ``phi = 4Cq + Cp + k``. The peak is the largest ``A``,
and among equal values the first in the order ``q``, ``k``, ``d``, ``p``.

Delay-lock loop
~~~~~~~~~~~~~~~

Tracking starts at phase ``phi0`` and bin ``d*`` (from ``TRACK_INDEX``, or the
peak with ``AUTO_TRACK``). Its pass is ``q* = floor(phi0 / 4C)``, and the
window of that pass covers ``W`` to ``W + 4C - 1``, with ``W = 4C q*`` at the
start. The loop keeps a 32-bit delay ``D`` in units of 2^-16 chip, starting
at ``phi0 * 2^15``, and a 32-bit rate ``R``, starting at 0. Window slips move
``W`` by 2 for each chip.

For each tracked block:

#. The prompt index is ``i = ((D + 2^14) >>> 15) - W``, clamped to 1 to
   ``4C - 2``. E, P and L are the powers ``A`` of bin ``d*`` at window
   phases ``i - 1``, ``i`` and ``i + 1`` (phase ``t`` of the window is
   correlator ``t mod C`` of partition ``floor(t / C)``).
#. ``r = ((L - E) * 2^14) / (L + E)``, truncated toward zero, or 0 when
   ``L + E`` is 0.
#. ``e = (W + i) * 2^15 + r - D``, as a 32-bit signed number.
#. ``R = R + (e >>> K2)``, then ``D = D + R + (e >>> K1)``, both modulo 2^32.
#. ``rng_chip`` and ``rng_frac`` are ``D[31:16]`` and ``D[15:0]``,
   ``rng_epoch`` is the block's number, and ``rng_lock`` is ``P >= LOCK_THRESH``.
#. The slip for the next tracked pass is chosen from
   ``n = ((D + R + 2^14) >>> 15) - W'``, where ``W'`` is the window of the
   next pass: +1 if ``n > 2C + 1``, -1 if ``n < 2C - 2``, else 0. A pass with
   slip ``s`` writes back its entries ``1024 - s`` steps on, which moves the
   following pass's window by ``2s``.

The slip of the first tracked pass is 0.
