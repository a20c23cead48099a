.. Written by scripts/integration_tables.py from build/release_1_5/results/final.def (sha256 7710d92faa23) of run r15-1. Edit the script, not this file.


.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Bits
     - Layer
     - Pin (um)
     - Centres along the edge (um)
   * - west
     - ``bs_valid``
     - in
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 1,419.18
   * - west
     - ``bs_ready``
     - out
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 1,421.28
   * - west
     - ``bs_last``
     - in
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 1,423.38
   * - west
     - ``bs_data[63:0]``
     - in
     - 64
     - Metal3
     - 0.2 x 0.72
     - y 1,425.48 to 1,557.78
   * - south
     - ``scan_in[15:0]``
     - in
     - 16
     - Metal2
     - 0.2 x 0.72
     - x 887.04 to 923.04
   * - south
     - ``scan_en``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,131.84
   * - south
     - ``rst_n``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,307.04
   * - south
     - ``clk``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,309.44
   * - south
     - ``scan_out[15:0]``
     - out
     - 16
     - Metal2
     - 0.2 x 0.72
     - x 1,453.44 to 1,494.24
   * - south
     - ``ring_out_valid``
     - out
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,535.04
   * - south
     - ``ring_out_sop``
     - out
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,537.44
   * - south
     - ``ring_out_data[31:0]``
     - out
     - 32
     - Metal2
     - 0.2 x 0.72
     - x 1,539.84 to 1,715.04
   * - south
     - ``ring_in_valid``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,568.64
   * - south
     - ``ring_in_sop``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,571.04
   * - south
     - ``ring_in_data[31:0]``
     - in
     - 32
     - Metal2
     - 0.2 x 0.72
     - x 1,573.44 to 1,662.24
   * - south
     - ``trst_n``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,647.84
   * - south
     - ``tms``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,650.24
   * - south
     - ``ring_irq``
     - out
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,652.64
   * - south
     - ``tdo``
     - out
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,681.44
   * - south
     - ``tdi``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,683.84
   * - south
     - ``tck``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,686.24
   * - south
     - ``ring_rst_n``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,688.64
   * - south
     - ``ring_clk``
     - in
     - 1
     - Metal2
     - 0.2 x 0.72
     - x 1,710.24
   * - east
     - ``se_data[63:0]``
     - out
     - 64
     - Metal3
     - 0.2 x 0.72
     - y 661.08 to 963.48
   * - east
     - ``se_valid``
     - out
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 742.98
   * - east
     - ``se_ready``
     - in
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 745.08
   * - east
     - ``se_last``
     - out
     - 1
     - Metal3
     - 0.2 x 0.72
     - y 751.38
