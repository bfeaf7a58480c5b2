.. ===========================================================================
.. check_scripts.rst : the project's checks run on bad inputs
.. ===========================================================================

The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, from the placed layout of run 12, and failed as it should. The bad
inputs are made by the scripts named below, into build/checks/, and are not
kept.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_placed.tcl`` with ``scan_sdc_log.py``
     - the functional SDC with a false path to an unknown pin and an input
       delay on an unknown port
     - ``SDC CHECK FAIL: 3 messages while the constraints were read``
   * - ``scripts/check_placed.tcl``
     - the functional SDC without the hit inputs' bounds
     - ``CHECK FAIL: 48 input ports start no timed path``
   * - ``scripts/check_placed.tcl``
     - ``tests/cases/bad_placed.py``: engine 1's macro moved onto engine 0's,
       the SRAM array supply taken off VDD
     - ``CHECK FAIL: macros ... overlap`` and ``CHECK FAIL: 13 supply pins
       are not on a supply net``
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/bad_floorplan.py``: engine 0's macro turned upright, one
       scan flop plain
     - ``FAIL array orientation and pins`` and ``FAIL scan flops``, exit 1
   * - Equivalence (``make equiv-synth``)
     - the synthesized netlist with one NAND2 that reads the record queue's
       valid bit made a NOR2
     - not equivalent, exit 1, at ``dout_frame``

Note that ``check_setup`` alone did not notice the missing hit-input bounds:
it judges endpoints, and a synchronizer's first flop is a clocked endpoint
whatever reaches it. The placed-layout gate therefore also requires every
input that is no clock and is not held by case analysis to start a timed
path.
