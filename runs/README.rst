.. ===========================================================================
.. README.rst   Run table of ouzel_stch
.. ===========================================================================

==========
Run table
==========

Every run that decided something is listed below, with its record. Slack
is at SS with the signed-off SDC (5 % derate, 27 ps setup and 8 ps hold
uncertainty) and ideal clocks until a clock tree is built. Overflow is the
global-route estimate that placement reports. DRC has not been run yet,
because no run has reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - synth-1
     - 315d2fe
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 74,676 cells
     - synth_poly_terms.rst
   * - synth-2
     - 2d953e2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 72,820 cells
     - synth_poly_terms.rst
   * - place-1
     - 2d953e2 and uncommitted cache units
     - placement
     - -44.5
     - -6,167
     - not recorded
     - 0
     - not run
     - not recorded
     - place_first.rst
   * - place-2
     - aa07605
     - placement
     - +4.3
     - 0
     - +9.9
     - 0
     - not run
     - 61,284 cells, 8,600 um2, 57.1 %
     - place_first.rst
   * - bench-1
     - d952076
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - 605 pixels per 1,000 cycles
     - bench_first.rst
   * - place-3
     - RTL ef04581, flow 4907330
     - placement
     - +0.6
     - 0
     - +11.7
     - 0
     - not run
     - 61,813 cells, 8,643 um2, 57.3 %
     - place_first.rst
