===============================
Reference model and vectors
===============================

1. Design
=========

The reference model is a bit-exact Python description of the equalizer. It
follows the arithmetic of the unit documents step by step in integers, so
every intermediate value of a slot (h, DPCCH bits, residuals, the 23
correlations, the factor, the weights, the output shift and the equalized
chips) can be compared with the RTL. The model is the package
``model/roughy``. It needs Python 3 and numpy only.

A slot is modelled as a whole. Every chip index outside [0, S) reads as
zero in each unit, so the output of a slot depends on its own S chips and
its configuration only. The stream model around it tracks strobes, applies,
flushes and the output schedule of the interface specification.

2. Modules
==========

The modules and their entry points are listed in the next table. Chips are
tuples (i0, q0, i1, q1) of 8-bit signed values, one per chip of the slot.

==================  ==========================================  ==================================================
Module              Entry point                                 Specified in
==================  ==========================================  ==================================================
``code.py``         ``long_code(code_number, slot_number, S)``  *Channel estimator and scrambling code*, section 1
``pilots.py``       ``pilot_bits(format, slot_number)``         *Channel estimator and scrambling code*, section 2
``estimator.py``    ``estimate(x, cfg)``                        *Channel estimator and scrambling code*, section 3
``residual.py``     ``residuals(x, h, bits, cfg)``              *Covariance pass*, section 3
``covariance.py``   ``correlations(e_re, e_im, S)``             *Covariance pass*, section 3
``solver.py``       ``solve(corr, h, cfg)``                     *Solver*, section 3
``fir.py``          ``equalize(x, weights, out_shift, cfg)``    *Sample buffer and equalizer FIR*, section 3
``slot.py``         ``process_slot(x, cfg)``                    All of the above
``stream.py``       ``run_stream(regs, lines, events)``         Interface specification
``channel.py``      ``scenario(slots, seed, ...)``              Section 4 below
==================  ==========================================  ==================================================

``cfg`` is a dictionary with the fields ``code_number``, ``slot_number``,
``format``, ``offset``, ``S`` and ``loading`` (the LOADING register value).
``h`` is the pair (``h_re[a][k]``, ``h_im[a][k]``) and ``bits`` the ten
DPCCH bits, bit s for symbol s. ``correlations`` returns 23 (re, im) pairs
in the order of the correlation index c. ``solve`` returns the weights as
(re, im) pairs in vector order i = 2j + a, together with ``out_shift``,
``clamps`` and the internals of the solve: the common exponent, the loading
term, the factor, every pivot, the y and w vectors in mantissa and exponent,
and ``memory``, the words that the solve writes into its bank.

Unit benches import the package with ``model`` on the Python path, for
example ``from roughy import solver``.

3. Stream model
===============

``run_stream`` takes the register writes before the first chip, the input
lines (strobe and chip) and the register writes during traffic, and returns
the expected output chips with their output edges, a record of each slot
and the final status registers. It applies the rules of the interface
specification:

- A strobe takes the pending configuration when the apply was written at
  least 8 input lines earlier. Writes before the first line count as early
  enough.
- The slot number is (n + FRAME_OFFSET) mod 15, with n the strobes before
  this one since reset.
- A strobe at a wrong chip count drops the slot in progress and counts one
  length error. Words after a complete slot count one error until the next
  strobe.
- Output chip k of a slot is due at edge T0 + 8,736 + 19 k + floor(k / 2),
  or later when the previous slot's output has not finished.
- A strobe that takes a new slot length at edge s removes every output due
  at edge s + 3 or later of the slots before it.

The input edges are those of a source that presents words 19 and 20 cycles
apart alternately, 19 first. Only a flush makes the output depend on them.
SLOTS_OUT and CLAMPS are left out of the status when a flush falls between a
slot's end and its first output, because the weight write of that slot then
depends on the solver's latency.

4. Test signals
===============

``channel.py`` generates the received chips of one user over consecutive
slots. The user sends its DPCCH (gain 8/15) and one data channel (gain
15/15, OVSF code (1, 1, -1, -1) of spreading factor 4, random data), both
under its long scrambling code, with the pilots of section 2 of the
estimator specification and random TFCI, FBI and TPC bits unless a case
fixes them. The signal passes through a two-antenna channel of up to six
Rayleigh paths with an exponential power profile, at chip delays that may
be negative to place paths on any window position. An optional interferer
is a second user with its own long code and channel. White Gaussian noise
of 2 LSB² per antenna is added, and the result is rounded to 8-bit I and Q
with saturation. The user's and the interferer's powers are given in dB
over the noise. Every scenario is seeded.

5. Loading factor
=================

5.1 Study
---------

The default loading was chosen from the output SINR of the bit-exact chain
for a user at 0 dB over the noise, received on paths at delays 0, 1 and 3,
with an interferer at 20 dB and at 30 dB over the noise on paths at -1, 0
and 2. Every figure is the mean over 240 full slots (48 independent channel
drops of 5 slots, tap offset 1) of the per-slot SINR in dB. The SINR of a
slot is the power of the output along the user's transmitted chips against
the power of the rest. The table was made by

.. code-block:: text

   python3 model/sinr_study.py

and is listed below. Exact is the bit-exact chain, Float solves the same
loaded matrix in floating point, Clamps is the mean count of raised pivots
per slot, and Saturated is the share of outputs with I or Q at the 10-bit
limit.

=======  ======  ========  ========  =========  ============  ========  ========  =========  ============
LOADING  Factor  Exact 20  Float 20  Clamps 20  Saturated 20  Exact 30  Float 30  Clamps 30  Saturated 30
=======  ======  ========  ========  =========  ============  ========  ========  =========  ============
0             0     -7.73     -7.77       0.01          5.5%    -15.64    -16.75       0.21         34.4%
16        2^-12     -7.70     -7.76       0.00          5.2%    -15.69    -16.81       0.20         33.1%
64        2^-10     -7.67     -7.80       0.02          5.0%    -15.23    -16.79       0.27         28.2%
128        2^-9     -7.59     -7.85       0.03          4.5%    -14.88    -17.16       0.31         22.6%
256        2^-8     -7.48     -7.70       0.04          4.0%    -14.51    -16.45       0.27         15.8%
512        2^-7     -7.35     -7.55       0.02          1.8%    -14.39    -15.05       0.22          7.6%
1024       2^-6     -7.40     -7.45       0.03          0.9%    -15.49    -15.93       0.11          2.0%
2048       2^-5     -7.84     -7.86       0.02          0.0%    -17.82    -17.84       0.05          0.3%
4096       2^-4     -8.96     -8.96       0.00          0.0%    -20.61    -20.61       0.00          0.0%
=======  ======  ========  ========  =========  ============  ========  ========  =========  ============

The same slots through two reference receivers are given in the next table.
The first solves the covariance of the residual window taken over every
chip, which is positive semidefinite, without loading.

======================================  ================  ================
Method                                  Interferer 20 dB  Interferer 30 dB
======================================  ================  ================
Floating point, every chip, no loading             -6.16             -8.54
Maximum ratio combining                           -21.44            -31.34
======================================  ================  ================

5.2 Choice
----------

The reset value of LOADING is 512 (0x0200, a loading of 2^-7 of the mean
diagonal), which gives the highest SINR at both interferer levels. Less
loading leaves the matrix indefinite in more slots, and the weights of
those slots then drive the output into saturation. More loading lets
interference through. The optimum is flat between 2^-8 and 2^-6 (within
0.15 dB at 20 dB and 1.1 dB at 30 dB).

With the interferer at 30 dB the matrix of lags summed over every second
chip is indefinite in about three slots of four, and the chain stays about
6 dB below the receiver that uses every chip. The requirements fix the
every-second-chip sums, so this loss is accepted.

6. Vectors
==========

``model/gen_cases.py`` writes the testbench vectors into ``tests/cases``,
one folder per case, and the document *Testbench vectors* lists the cases
and the file format. It runs in about a second:

.. code-block:: text

   python3 model/gen_cases.py

A single case is rewritten by naming it, for example
``python3 model/gen_cases.py workload``.

7. Model tests
==============

``model/test_model.py`` checks the model against direct loops and known
values: the code generator's shift masks against a stepped register, the
code's structure and slot jump, a noise-free channel estimate, the
residual of a clean DPCCH, the correlations and the FIR against plain
sums, the reciprocal square root and its seed table, the factor against
its matrix, the pivot bound on an indefinite matrix, the chain against a
floating-point solve, and the stream rules (refused writes, slot numbers,
length errors, output timing, flush and apply timing). It runs with
``python3 model/test_model.py`` and takes about 10 s. The checks follow
pytest's naming, so pytest collects them as well.
