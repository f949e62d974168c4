.. ============================================================================
.. own_checks.rst
.. Project checks outside the sign-off command
.. ============================================================================

12 Project checks
=================

Two properties of the RTL are not measured by the sign-off command and are checked by scripts of the project. Each script
builds its own harness around ``ersu_rx`` and plays a case from ``tests/cases`` through a stream source that keeps the FFT's
12-cycle minimum gap and waits for the format outputs before the HE-LTF. Both scripts build under
``/var/cache/ersu/checks``.

12.1 Checks
-----------

The checks, their limits and the commands are listed below.

==============  ======================================================  =================================  ===============================
Check           Measures                                                Limit                              Command
==============  ======================================================  =================================  ===============================
Four-state      Icarus Verilog simulation of every file of the design,  No X or Z on ``fft_ready``,        ``scripts/fourstate_sim.py``
simulation      with the SRAM models. Both resets are held low with     ``fft_fmt_valid``,
                the FFT and ring data at X, then the ``short`` case     ``fft_fmt_drop``, ``mac_tvalid``,
                runs to its last byte                                   ``mac_tlast``, ``ring_out_valid``
                                                                        or ``scan_out``
Pilot loop      Unheld cycles from the cycle in which a symbol's last   22 cycles                          ``scripts/pilot_latency.py``
latency         pilot is taken from the input register of ``tone_in``
                to the cycle in which ``phase_update`` is high, for
                every HE-SIG-A and data symbol of the ``pilots`` case
==============  ======================================================  =================================  ===============================

Each output of a domain is sampled in the middle of every cycle, from the first cycle after that domain's reset has ended
(ersu_rx interface, section 2). ``scan_out`` is sampled while either domain is out of reset. The four-state run also fails on
any RTL assertion, and when the case does not reach its last byte within 4,000 cycles.

The latency run also fails when the first tone of the next symbol reaches ``comb_*`` before the update, when fewer updates
than symbols with pilots are seen, or when the case is not taken completely. It prints ``pilot_loop_latency_cycles N`` with
the worst case. The ersu_rx specification, section 7.4, budgets 20 cycles. The run uses Verilator with the RTL assertions
off, so that a late update is reported by the measurement.

A script exits with 0 when the check passes, 1 when it fails and 2 when it cannot run (a missing tool or file, a compile
error, a crash, a time-out or a log without a result). The option ``--selftest`` plants a fault in a copy of ``rtl/`` and
passes only if the check fails on it, as listed below.

==============  =============================================================================  =================================
Check           Planted fault                                                                  Expected result
==============  =============================================================================  =================================
Four-state      The synchronous reset of ``head_valid`` in ``out_stream`` is removed           ``mac_tvalid`` reported unknown
Pilot loop      One more register stage on ``phase_theta``, ``phase_slope`` and                Failure against a limit of 20
latency         ``phase_update`` in ``pilot_track``
==============  =============================================================================  =================================

12.2 Results
------------

The results of the last runs are listed below. Each run takes less than 40 seconds.

==============  ========================================================================================  ============
Check           Result                                                                                    Verdict
==============  ========================================================================================  ============
Four-state      Commit 1c063e7: 1,543 core and 144 ring cycles checked, all 496 tones taken and 10 bytes   Pass
simulation      received with ``mac_tlast``, no unknown control output
Four-state      Reset of ``head_valid`` removed: ``mac_tvalid`` reported unknown                          Fails, as
selftest                                                                                                  required
Pilot loop      22 symbols measured, 20 cycles on each                                                    Pass
latency
Pilot loop      Extra update stage: 21 cycles against a limit of 20                                       Fails, as
selftest                                                                                                  required
==============  ========================================================================================  ============

The first runs could not compile the RTL in Icarus Verilog 13, which rejects ``inside``, unpacked array parameters, assignment
patterns with member names and some struct member selects. The RTL was rewritten without them. The same runs showed that the
``admit`` function in ``tone_in`` read module signals that were not among its arguments, so an event-driven simulator did not
evaluate it again when they changed. It now takes them as arguments.
