B1 lattice rounding in the model
================================

The truncate stage of the lattice keeps bits 34 to 12 of each coefficient
update and drops the 12 below. A0 simply drops them, which rounds every update
towards minus infinity, by half an LSB (2^-14) on average. B1 ORs the dropped
bits into the kept LSB, in I and Q. A small positive update then becomes +1
instead of 0, and a small negative one stays at -1, so the error of the stage
averages out near zero. The bias only matters where the updates are a few LSB,
which is the case for the coefficients of weak branches and for every
coefficient once the lattice has settled at a slow step.

We ran one lane of the model in both modes on the same case and compared the
coefficients.

Case and command
----------------

The case is the synthetic PIM case of the model cancellation run (seed 1,
third- and fifth-order PIM at -40 dBFS of a -12 dBFS multi-carrier TX) with
that run's settings, on a lane with ``M = 3`` as built:

================  ======  ==================================
register          value   fields
================  ======  ==================================
``NCO_STEP``      0x1000  3.84 MHz at 61.44 MSPS
``GAIN``          0x0010  ``g5`` 1, the others 0
``LATTICE_CTRL``  0x149C  ``mu`` 12, ``a`` 9, ``q`` 20
``NLMS_CTRL``     0x0045  ``mu_w`` 5, ``clip_sh`` 4
================  ======  ==================================

.. code-block:: sh

   python3 -m model.b1_rounding
   python3 -m model.b1_rounding --seed 3
   python3 -m model.b1_rounding --make-bad-input

Each run takes about 4 s. The basis terms are ``x |x|^2n`` of one circular TX,
so all their cross-correlations are real and every coefficient should settle
with an imaginary part near 0. Whatever imaginary part builds up is bias from
the truncate stage, so the script takes its mean over the second half of the
run (frames 10,001 to 20,000) as the drift figure. It exits with an error
unless the largest of these is above 64 LSB in A0 and below it in B1. With
``--make-bad-input`` the B1 column runs with A0 truncation, and the check
fails as it should::

    largest mean imaginary part: A0 2040.8, B1 2040.8 LSB, limit 64
    b1_rounding: FAIL

Result
------

Mean imaginary part of each coefficient over the second half, in LSB of 2^-14
(seed 1):

===========  ========  ======
coefficient  A0        B1
===========  ========  ======
k10          -577.3    -2.3
k20          -219.0    -6.2
k30          -347.2    -0.9
k21          -1622.9   -28.8
k31          -1471.9   -27.4
k32          +2040.8   -19.5
===========  ========  ======

In A0 the drift of ``k21``, ``k31`` and ``k32`` reaches about 0.1, against real
parts of 0.06 to 0.85. B1 keeps every imaginary part within 29 LSB (0.002).

The clearest case is the weak branch. ``GAIN`` 0x0010 leaves the
seventh-order term ``u3`` nearly empty, so its power ``P3`` sits on the floor
(64) in 99% of frames and the ideal ``k30``, which takes ``b0`` out of it, is
about 0. In 99% of frames its real and imaginary parts move by 2 LSB or less:

=====  ===============  =========
frame  A0 ``k30``       B1 ``k30``
=====  ===============  =========
1000   -43 - 63j        +2 + 1j
5000   -98 - 213j       0 - 1j
10000  -244 - 313j      0
20000  -130 - 324j      0
=====  ===============  =========

A0 walks it away from zero and holds it near 0.02 in magnitude from about
frame 10,000 on. B1 leaves it at zero.

The cancellation barely moves, because the weak branches carry little of the
PIM and the NLMS weights absorb what the lattice leaves. Over the last 2,000
frames the PIM reduction is 32.15 dB in A0 and 32.48 dB in B1. Seeds 2 and 3
give the same picture:

====  ========================  ========================  ===================
seed  largest mean imag., A0    largest mean imag., B1    reduction, A0 / B1
====  ========================  ========================  ===================
1     2040.8 (``k32``)          28.8 (``k21``)            32.15 / 32.48 dB
2     1977.0 (``k32``)          51.0 (``k32``)            38.00 / 38.30 dB
3     1587.4 (``k32``)          33.4 (``k21``)            27.31 / 27.70 dB
====  ========================  ========================  ===================

What was not checked
--------------------

The runs use the frame-level lane alone, with one TX and one set of
registers. The 64 LSB limit is ours and has no basis in the specification.
That the patched RTL computes what the model's B1 mode computes is shown by
the B1 bench (``make b1-bench``), where the ``rounding`` run passes on the
patched RTL and fails on A0. We did not run the lane long enough for an
A0 coefficient to saturate, and did not look at other step sizes.
