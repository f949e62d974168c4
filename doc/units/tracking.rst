.. ============================================================================
.. tracking.rst
.. Pilot tracking and rotator arithmetic
.. ============================================================================

6.4 Pilot tracking
------------------

``pilot_track`` measures the phase of every pilot of a HE-SIG-A or data symbol on ``comb_*``, fits a common phase error and a
slope error over the symbol, and runs one second-order loop for each. The loops give the prediction for the next symbol, which
is written to ``phase_theta`` (phase at tone 0, 2^-16 turn) and ``phase_slope`` (2^-24 turn per tone, two's complement) with a
one-cycle ``phase_update`` pulse. Both registers change only with that pulse or at a packet start. Phases, phase rates and the
slope are fractions of a turn and wrap modulo one turn. Every other narrowing uses ``round_sat``.

6.4.1 Pilot selection
~~~~~~~~~~~~~~~~~~~~~

A tone is a tracked pilot when ``comb_valid`` and ``comb_info.pilot`` are high and the kind is HE-SIG-A or data. The pilot set
follows from the kind and ``fmt.ru106``. The weights of each pilot are listed below. W_a is the weight of the phase at tone 0 in
2^-8, and W_b the weight of the slope, round(2^18 (k - k_mean) / sum (k - k_mean)^2).

==================  =====================================  ===========================  ======================================
Set                 Pilot index k                          W_a                          W_b
==================  =====================================  ===========================  ======================================
HE-SIG-A            -21, -7, 7, 21                         64 each                      -5617, -1872, 1872, 5617
242-tone            -116, -90, -48, -22, 22, 48, 90, 116   32 each                      -625, -485, -258, -118, 118, 258, 485,
                                                                                        625
Upper 106-tone      22, 48, 90, 116                        221, 134, -6, -93            -2325, -1039, 1039, 2325
==================  =====================================  ===========================  ======================================

The first pilot of a set clears the sums, and the last one (index 21 for HE-SIG-A, 116 for data) starts the loop update.
The first tone of HE-SIG-A symbol 0 is the packet start. It clears the loop state and both prediction registers without a
``phase_update`` pulse.

6.4.2 Pilot angle
~~~~~~~~~~~~~~~~~

The angle error of a pilot is computed in 2^-18 turn by an iterative vectoring CORDIC with 20-bit x and y. The pilot is loaded
as X = 4 z_i, Y = 4 z_q. The load step folds the vector into the right half plane and applies the 45 degree rotation in one
sum per axis, with u = -1 when X < 0 (else +1) and s = +1 when uY >= 0 (else -1):

- X1 = uX + suY and Y1 = uY - suX,
- A1 = 2^17 [X < 0] + 2^17 [pilot_neg] + s 32768 - 4 theta (mod 2^18).

Each following cycle m = 1..7 applies micro-rotations i = 2m - 1 and i + 1 in one sum per axis. With d0 = +1 when Y >= 0 and
d1 = +1 when Y - d0 (X >>> i) >= 0, and >>> the arithmetic right shift (floor):

- X' = X + d0 (Y >>> i) + d1 (Y >>> i+1) - d0 d1 (X >>> 2i+1),
- Y' = Y - d0 (X >>> i) - d1 (X >>> i+1) - d0 d1 (Y >>> 2i+1),
- A' = A + d0 c_i + d1 c_(i+1), and in cycle 3 also - 4 ramp (mod 2^18),

where ramp = round_sat(k x slope, 8, 24) mod 2^16 and the constants c_i = round(2^18 atan(2^-i) / 2 pi) are 32768, 19344,
10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5 and 3 for i = 0..14. The error e is A after cycle 7, read as a signed
18-bit value. The shifted terms keep the full 20-bit width and are summed exactly, so they are not narrowings. The angle error
is within 2 LSB of 2^-16 turn for a pilot magnitude above 8,000 and is set by the rounding of z below that.

The pair in progress is held in a one-hot register, so every shifted term is selected from fixed shifts by an AND-OR
rather than by a barrel shifter. Two pilots of one symbol are at least 14 unheld cycles apart on ``comb_*``, so one CORDIC
serves all of them. An RTL assertion checks that no pilot arrives while the previous angle is in progress.

6.4.3 Fit and loops
~~~~~~~~~~~~~~~~~~~

The weighted sums over the pilots of a symbol are exact. The phase error a (2^-24 turn) and slope error b (2^-30 turn per
tone) are:

- a = round_sat(sum e W_a, 2, 24) and b = round_sat(sum e W_b, 6, 24).

With the shifts kp and ki of ``cfg`` (theta_kp, theta_ki for the phase, slope_kp, slope_ki for the slope), the update is given
below. F is the phase rate (24 bits, 2^-24 turn per symbol, wrapping) and G the slope rate (24 bits, 2^-30 turn per tone per
symbol, saturating). F_step = round_sat(F, 8, 16) and G_step = round_sat(G, 6, 24) are taken from the rates of the previous
update.

=====================  ================================================================================================
Register               New value
=====================  ================================================================================================
phase_theta            theta + round_sat(a, 8 + kp, 16) + F_step + round_sat(a, 8 + ki, 16), modulo 2^16
phase_slope            slope + round_sat(b, 6 + kp, 24) + G_step + round_sat(b, 6 + ki, 24), modulo 2^24
F                      F + round_sat(a, ki, 24), modulo 2^24
G                      round_sat(G + round_sat(b, ki, 24), 0, 24)
=====================  ================================================================================================

The RTL applies a shift of 8 + k, 6 + k or k as an exact left shift by 7 - k followed by round_sat with the fixed shift 15,
13 or 7. The rounding is the same, so the results are identical for every k from 0 to 7.

This is the type-2 loop theta(n+1) = theta(n) + F(n+1) + Kp a(n) with F(n+1) = F(n) + Ki a(n), and the same for the slope.
Its characteristic polynomial is z^2 + (Kp + Ki - 2) z + (1 - Kp). The defaults Kp = 1/2 and Ki = 1/8 place both poles at a
radius of 0.71, so a frequency step settles within about 12 symbols without steady-state error.

The HE-LTF re-measures the channel, so its estimate contains the phase and slope of that instant. The update from HE-SIG-A
symbol 3 therefore drops theta, slope and the proportional terms and keeps one step of each rate. It gives
phase_theta = F_step + round_sat(a, 8 + ki, 16) and phase_slope = G_step + round_sat(b, 6 + ki, 24), which the rotator uses for
the HE-LTF and for data symbol 0. F and G take their update of the table, as after any other symbol. The HE-SIG-A symbols are 4 us long and the data symbols 13.6 to
16 us, so the rate carried over is low by a factor of 3.4 to 4. The loop removes the difference within its settling time, and
scaling the rate up would amplify the noise of a four-symbol estimate by the same factor.

6.4.4 Latency
~~~~~~~~~~~~~

The stages after the last pilot of a symbol are listed below. Cycles are unheld cycles, counted from the cycle in which the
last pilot is on ``comb_*`` (cycle 7 after it was in the input register of ``tone_in``).

======  =========================================================  =========
Cycle   Step                                                       Registers
======  =========================================================  =========
7       Load of the CORDIC, k x slope modulo 2^24 in carry-save     1
8-14    Seven CORDIC cycles of two micro-rotations                  7
15      e W_a and e W_b added to the carry-save pilot sums          1
16      Sums resolved                                               1
17      a and b                                                     1
18      Loop gain terms                                             1
19      phase_theta, phase_slope, F and G written                   1
20      ``phase_update`` high, new prediction on the outputs
======  =========================================================  =========

The update is on the outputs 13 unheld cycles after the last pilot, in cycle 20, which leaves 2 cycles against the bound of
cycle 22. An RTL assertion checks that ``phase_update`` is at most 15 unheld cycles after the last pilot.

6.5 Rotator
-----------

``rotator`` derotates every tone on ``comb_*`` by the predicted phase at its index and passes the descriptor and the gain
along. ``rot_*`` is valid 23 unheld cycles after the tone was on ``comb_*``.

Only the descriptor fields that a later unit reads are carried. They are ``last``, ``pkt_last``, ``kind``, ``siga``,
``pilot``, ``data_tone`` and bit 0 of ``sym``. ``first``, ``pilot_neg``, ``index`` and bits 6..1 of ``sym`` are 0 on
``rot_info``, because ``dcm_demap`` sets its own ``first`` and clears the others, and the deinterleaver uses only the parity
of the symbol number.

6.5.1 Prediction per symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator keeps the last prediction received with ``phase_update``. At the first tone of every symbol it takes that
prediction, or the one on the inputs when ``phase_update`` is high in the same cycle, and keeps it for the whole symbol. At
the first tone of HE-SIG-A symbol 0 it takes theta = 0 and slope = 0 instead. A symbol therefore never mixes two predictions.
An update for symbol n + 1 is on time when it is on the outputs no later than the cycle in which the first tone of symbol
n + 1 is on ``comb_*``.

6.5.2 Arithmetic
~~~~~~~~~~~~~~~~

The phase of tone k is phi = theta + round_sat(k x slope, 8, 24), modulo 2^16. With k within +/-122 the product is below
2^30, so the saturation never acts. The ramp modulo 2^16 then depends only on the product modulo 2^24 and its sign. Both
units therefore form the product modulo 2^24 and pass round_sat the 25-bit value with the sign of k x slope on top, which
gives the same ramp. This also holds in the pilot angle of section 6.4.2. The rotator forms the product from three 8 x 9
partial products, one for each byte of the slope. The tone is rotated by psi = -phi. The nearest quarter turn
q = psi[15:14] + psi[13] (modulo 4) is applied first by swapping and negating z_i and z_q, which leaves the residual
r = 4 psi[13:0] (signed, 2^-18 turn, within 45 degrees). X and Y are 19 bits, loaded as 4 times the rotated z.

The fourteen micro-rotations are applied in seven pairs m = 1..7, pair m holding i = 2m - 1 and i + 1. The angle path runs
one micro-rotation per stage, one stage ahead of the x and y path. With the residual r before pair m, d0 = +1 when r >= 0,
r1 = r - d0 c_i, d1 = +1 when r1 >= 0 and r' = r1 - d1 c_(i+1). The x and y update of a pair is one sum per axis:

- X' = X - d0 (Y >>> i) - d1 (Y >>> i+1) - d0 d1 (X >>> 2i+1),
- Y' = Y + d0 (X >>> i) + d1 (X >>> i+1) - d0 d1 (Y >>> 2i+1).

The sum is taken over two stages. The first adds the two terms in d0 and d1 and registers the cross term in d0 d1 beside
them, and the second adds the cross term. All sums wrap at 19 bits, so the grouping does not change the result. Two
micro-rotations applied one after the other would round differently, which is why the pair is kept as one sum.

The residual narrows as the rotation converges. The widths below are the largest that any 16-bit angle reaches, found over
all 2^14 residuals, so the narrower sums are exact.

=====================  ====  ====  ====  ====  ====  ====  ====
Residual before pair    1     2     3     4     5     6     7
=====================  ====  ====  ====  ====  ====  ====  ====
Width (bits)            16    15    13    11    9     7     5
=====================  ====  ====  ====  ====  ====  ====  ====

The CORDIC gain of iterations 1 to 14 is 1.164435. It is removed by the factor 14070 / 2^14, written as
(2^14 - 2^11 - 2^8) - (2^3 + 2^1) with one stage for the two groups and one for their difference. The result is narrowed as
rot_z = round_sat(14070 X, 16, 16) for each axis. The error against an exact rotation is below 6 LSB at full scale.

6.5.3 Stages
~~~~~~~~~~~~

The rotator stages are listed below. Every register advances only when ``hold`` is low.

======  ================================================================
Stage   Step
======  ================================================================
1       Prediction selected, tone registered
2       k times each byte of the slope (8 x 9 signed products), -theta
3       Partial products summed modulo 2^24
4       round_sat(k x slope, 8, 24)
5       psi = -theta - ramp
6       Quarter turn, directions of the first pair
7-20    Seven pairs of micro-rotations, two stages each
21      Gain compensation, the two groups
22      Gain compensation, their difference
23      Narrowing, ``rot_*`` registered
======  ================================================================

6.5.4 Verification
~~~~~~~~~~~~~~~~~~

The model functions are ``rotator.phase_ramp(index, theta, slope)``, ``rotator.rotate(z, index, theta, slope)``, the
``rotator.Rotator`` tone stream, ``pilot_track.pilot_error(z, negative, index, theta, slope)`` and the
``pilot_track.PilotTracker`` class (``reset``, ``update(pilots, rereference)``, ``reference``, ``prediction``). The unit test
drives both units together with the model's stimulus at a random hold of 30% and with the next symbol exactly 18 unheld cycles
after the last pilot. It compares every update and every rotated tone bit for bit, and checks that ``rot_valid`` follows
``comb_valid`` by exactly 23 unheld cycles. Its packets and results are listed below.

========================================================  ===============================================================
Packet                                                    Worst pilot phase residual of the prediction
========================================================  ===============================================================
242-tone, 100 data symbols, 2 kHz residual CFO,           12.3 degrees in data symbols 0-2, 0.39 degrees in 20-99
20 ppm sampling offset, 35 dB SNR, default gains
Upper 106-tone, 40 data symbols, -1 kHz, -40 ppm,         10.0 degrees in data symbols 0-2, 7.3 degrees in 20-39,
20 dB SNR, phase shifts 2 and 4                           set by noise
Three packets with a random phase and slope per symbol    Bit-exact only, with gain shifts 0, 7 and the defaults
========================================================  ===============================================================
