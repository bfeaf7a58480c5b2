.. ===========================================================================
.. check_scripts.rst : the project's checks run on bad inputs
.. ===========================================================================

The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, from the placed layout of run 12, and failed as it should. The bad
inputs are made by the scripts named below, into build/checks/, and are not
kept.

=================================  ============================================  ==============================================
Check                              Bad input                                     Result
=================================  ============================================  ==============================================
``scripts/check_placed.tcl``       the functional SDC with a false path to an   ``SDC CHECK FAIL: 3 messages while the
with ``scan_sdc_log.py``           unknown pin and an input delay on an          constraints were read``
                                   unknown port
``scripts/check_placed.tcl``       the functional SDC without the hit inputs'    ``CHECK FAIL: 48 input ports start no timed
                                   bounds                                        path``
``scripts/check_placed.tcl``       ``tests/cases/bad_placed.py``: engine 1's     ``CHECK FAIL: macros ... overlap`` and
                                   macro moved onto engine 0's, the SRAM array   ``CHECK FAIL: 13 supply pins are not on a
                                   supply taken off VDD                          supply net``
``scripts/check_floorplan.py``     ``tests/cases/bad_floorplan.py``: engine 0's  ``FAIL array orientation and pins`` and
                                   macro turned upright, one scan flop plain     ``FAIL scan flops``, exit 1
Equivalence (``make equiv-synth``) the synthesized netlist with one NAND2 that   not equivalent, exit 1, at ``dout_frame``
                                   reads the record queue's valid bit made a
                                   NOR2
=================================  ============================================  ==============================================

Note that ``check_setup`` alone did not notice the missing hit-input bounds:
it judges endpoints, and a synchronizer's first flop is a clocked endpoint
whatever reaches it. The placed-layout gate therefore also requires every
input that is no clock and is not held by case analysis to start a timed
path.
