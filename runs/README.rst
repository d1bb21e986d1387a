Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the SS corner in the ``func`` mode with 5% OCV and the
33 ps setup uncertainty, in ps, from the stage named. A record of each run
with a name stands beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - 001 trial placement
     - a5aa485
     - detailed placement
     - +23.2
     - 0
     - not timed
     - not routed
     - not run
     - 10,331 (synthesis), 25,581 with macros placed
     - 001-trial-placement.rst
