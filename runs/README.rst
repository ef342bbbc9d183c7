Runs
====

Each row is one run of the flow at full size, from a clean build of the
commit named. Slacks are at the slow corner in mode ``func`` unless the
record says otherwise. The records below the table give the cause and the
fix of every run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
   * - 001
     - 61f8f84
     - synthesis
     - +5 (estimate)
     - 
     - 
     - 
     - 
     - 12,133
   * - 002
     - 6ba9a28
     - placement, global route
     - -242.3
     - -80,958
     - not run
     - 53% of the die over capacity
     - not run
     - 15,109 (after scan swap)

   * - 003
     - 3b13e47
     - detailed routing, whole sign-off
     - -27.2 (sign-off)
     - -31.5 (sign-off)
     - met (sign-off, every corner)
     - 16% of the die over 115%
     - 47
     - see record
   * - 004
     - 3b13e47 and the layout scripts of this landing
     - GDS
     - +10.5 (placed, after repair)
     - 0 (placed)
     - not judged
     - 27% of the die over 115%
     - 0
     - see record

Records
-------

- ``001-first-synthesis.rst``: cell counts at both widths and the choice of
  ``SATD_PIXELS``.
- ``002-first-placement.rst``: the outline, placed timing and the ring
  congestion that the RTL had to fix.
- ``003-first-route-signoff.rst``: the first routed layout and the first
  whole sign-off, with its failures and their causes.
- ``004-routed-final.rst``: the layout with no router violations.
