.. Written by scripts/integration_tables.py from build/release_1_5/results/final.def (sha256 7710d92faa23) of run r15-1. Edit the script, not this file.


.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - x of the tap centres (um)
     - y (um)
     - Tap (um)
   * - ``VDD``
     - south
     - TopMetal2
     - 433.76, 1,301.28, 2,168.80
     - 60.18
     - 8 x 8
   * - ``VDD``
     - north
     - TopMetal2
     - 433.76, 1,301.28, 2,168.80
     - 1,680.18
     - 8 x 8
   * - ``VSS``
     - south
     - TopMetal2
     - 433.76, 1,301.28, 2,168.80
     - 30.18
     - 8 x 8
   * - ``VSS``
     - north
     - TopMetal2
     - 433.76, 1,301.28, 2,168.80
     - 1,710.18
     - 8 x 8
