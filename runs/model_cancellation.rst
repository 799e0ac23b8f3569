Model cancellation run
======================

We ran the frame-level lane model on a synthetic PIM case to show that the
arithmetic of the specification (*Lane arithmetic*) lowers third- and
fifth-order PIM at -40 dBFS by at least 25 dB within 20,000 samples. With the
settings below it reaches 32.0 dB over the last 2,000 samples.

Case
----

``model.synthetic`` builds the case from a seed (seed 1 here). The TX on
antenna 0 is one QPSK multi-carrier symbol that fills 18 MHz of the 61.44 MSPS
band. It is scaled to -12 dBFS RMS and its magnitude is clipped just below
full scale, so that its highest peak is at -2.4 dBFS. The RX is built from the
quantized TX as ``x|x|^2`` and ``x|x|^4``, each through three complex taps
(delays 0 to 2), with the fifth order 6 dB below the third. It is shifted by
3.84 MHz and scaled to -40 dBFS. White complex Gaussian noise at -90 dBFS is
added before the RX is rounded to Q1.15.

The noise is known, so the PIM left in the residual is the cleaned sample less
the noise. The figure is the PIM power over the last 2,000 samples divided by
the power of what is left of it over the same samples.

Command and settings
--------------------

.. code-block:: sh

   python3 -m model.cancel

The script exits with an error when the figure is below 25 dB. The tap delays
keep their reset values (0 to 3 on every branch), which cover the three taps of
memory.

================  ======  ==================================
register          value   fields
================  ======  ==================================
``NCO_STEP``      0x1000  4096, i.e. 3.84 MHz at 61.44 MSPS
``GAIN``          0x0010  ``g3`` 0, ``g5`` 1, ``g7`` 0, ``g9`` 0
``LATTICE_CTRL``  0x149C  ``mu`` 12, ``a`` 9, ``q`` 20 (reset)
``NLMS_CTRL``     0x0045  ``mu_w`` 5, ``clip_sh`` 4 (reset)
================  ======  ==================================

The gains are set so that no branch saturates on this case. With ``g3 = 0``
the third-order term peaks at 0.44, and with ``g5 = 1`` the fifth-order term
saturates only where ``|x|`` exceeds 0.87 (-1.2 dBFS). A fifth-order gain of 2
converges faster on most seeds, but it can saturate that branch on peaks
above -2.4 dBFS, and seed 3 then ends at 20.6 dB. The seventh and ninth orders
are not in the PIM. We leave their gains at 0 to keep those branches small,
so that their lattice stages and NLMS taps stay quiet.

The lattice step is the setting that matters most. The basis terms of a
multi-carrier signal are heavy-tailed (the third-order term has a
peak-to-average power ratio of 21 dB here), and one TX peak moves a
coefficient by about ``2^-mu |b|^2 / P``. At the reset step (``mu = 6``) the
largest change of ``k10`` in one frame is 0.75, where ``k10`` itself is about
0.2 to 0.5. With ``mu = 12`` it is 0.025 after the first 2,000 samples, and
the lattice settles with a time constant of about 4,096 samples. The powers
average over about 512 samples (``a = 9``). ``q`` stays at
reset, where the powers of the seventh- and ninth-order branches sit on the
floor, so the power-floor flag (lane status bit 0) is set in almost every
frame.

The NLMS step is normalized by the average energy ``M (P0 + P1 + P2 + P3)``,
but the energy in the taps at the largest TX peak is 61 times that average (80
times on seed 3). At ``mu_w = 5`` this ratio times the step is 1.9 (2.5 on
seed 3), close to 2, above which one update leaves a larger error than it
corrects. At ``mu_w = 4`` it doubles, and seed 3 ends at 22.8 dB. At
``mu_w = 6`` seed 1 ends at 27.6 dB, because the fifth-order weights converge
more slowly. No residual clips, so ``clip_sh`` is not used.

Result
------

Lines from the run:

.. code-block:: text

   tx level -12.00 dBFS, peak -2.40 dBFS
   pim before -40.00 dBFS, noise -90.05 dBFS
   lane status flags seen 0x1
   residual total over the last 2000 samples -71.00 dBFS
   FIGURE pim_reduction_db 31.99

=============  =====================  ============
samples        residual PIM (dBFS)    reduction
=============  =====================  ============
0 to 2k        -51.3                  11.8 dB
2k to 4k       -64.3                  23.5 dB
4k to 6k       -62.3                  22.4 dB
6k to 8k       -66.7                  27.0 dB
8k to 10k      -73.0                  32.1 dB
10k to 12k     -72.7                  32.6 dB
12k to 14k     -73.2                  33.1 dB
14k to 16k     -70.9                  31.2 dB
16k to 18k     -75.9                  35.3 dB
18k to 20k     -71.1                  32.0 dB
=============  =====================  ============

The figure moves by a few dB from one window to the next because what is
left of the PIM shows mostly on TX peaks. To see that the settings were not
fitted to one case, we ran seeds 1 to 8 with ``--seed``. The last window
reached 32.0, 38.2, 28.8, 37.6, 36.9, 35.2, 36.7 and 32.2 dB. The B1 lane
(``--b1``) gives 32.2 dB on seed 1 and 29.3 dB on seed 3, and lanes with
``M`` of 3 and 5 give 32.2 dB and 30.6 dB on seed 1.

First attempt
-------------

The first run kept ``LATTICE_CTRL`` at reset with ``GAIN`` 0x1111 and
``NLMS_CTRL`` 0x0043. It reached 3.9 dB, and the coefficient-saturated flag was
set. Single TX peaks moved ``k10`` by up to 0.75 and ``k32`` by up to 13 in
one frame, and the NLMS chased the moving branches without settling. The
seventh- and ninth-order branches had powers near the floor, so their
normalized steps on a peak were the largest, and ``k32`` saturated at sample
18,410. Slowing the lattice, zeroing the unused gains and lowering the NLMS
step fixed it.

======  ============  =========  ===============  ========
GAIN    LATTICE_CTRL  NLMS_CTRL  last 2k samples  flags
======  ============  =========  ===============  ========
0x0000  0x1466        0x0044     6.0 dB           0x1
0x1111  0x1466        0x0043     3.9 dB           0x3
0x0010  0x1466        0x0045     5.9 dB           0x1
0x0010  0x149C        0x0045     32.0 dB          0x1
======  ============  =========  ===============  ========

The first row is every register at reset except ``NCO_STEP``. The reset
lattice step is not a usable operating point for a multi-carrier TX, so the
lattice must be programmed before the canceller is expected to work.

Rounding in the lattice
-----------------------

At ``mu = 12`` a coefficient moves by only a few LSBs (2^-14) per sample, so
the truncate stage matters. In a modified copy of the model kept outside the
repository, we replaced the A0 truncation by rounding to nearest. The
coefficients then end near ``k10 = 0.51`` and ``k21 = 0.30`` with imaginary
parts below 0.002, where A0 leaves ``0.31 - 0.04j`` and ``0.19 - 0.09j``. That
is the truncation bias which B1 addresses. Rounding to nearest reached
35.2 dB on seed 1 and 31.6 dB on seed 3, against 32.2 dB and 29.3 dB for the
B1 rule and 32.0 dB and 28.8 dB for A0. We keep the specified arithmetic
because it meets the target with 7 dB to spare.

What was not checked
--------------------

The run uses the frame-level lane alone. It does not pass through the top
(TX alignment, ``TX_DELAY``, register ring), and no RTL took part. The figure
carries over to the RTL only as far as the testbench shows it bit-exact with
this model. Only one lane and one TX antenna were used, and the case has no
bulk delay between TX and RX for ``TX_DELAY`` to remove.
