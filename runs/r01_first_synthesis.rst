First synthesis and the lane count
==================================

The first synthesis of the whole RTL ran at the slow corner (SS, 0.63 V, 100 C) against the 689.655 ps clock, with the partition synthesized alone and the top with ``srf_part`` as a black box. Its purpose was the ``LANES`` decision, which the requirements tie to the partition cell count nearest 50,000.

.. list-table:: Partition cells at the first synthesis
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - distance from 50,000
   * - 8
     - 57,630
     - 12,580
     - 7,630
   * - 4
     - 49,854
     - 11,324
     - 146

``LANES`` is therefore 4. The partition then takes one sample every four cycles, so the engine's peak on mono frames is 2.175 G samples/s and a lane's rate is unchanged at 90.6 M samples/s, which is the locked goal's figure.

The count by unit came from a second run with each unit kept as a module, about 5% above the flat count.

.. list-table:: Cells by unit, kept hierarchy
   :header-rows: 1

   * - unit
     - ``LANES`` = 8
     - ``LANES`` = 4
   * - lanes
     - 14,629 (8 x 1,830)
     - 7,409 (4 x 1,850)
   * - read-modify-write units
     - 22,863 (16 x 1,429)
     - 23,776 (16 x 1,486)
   * - rest of the accumulator (shared quadratic terms, readout, clearing)
     - 7,054
     - 6,960
   * - ingress
     - 4,846
     - 4,791
   * - kernel store with the tensor unit
     - 8,095
     - 8,238
   * - sample issue, position, parser
     - 2,859
     - 2,857
   * - BIST and partition control
     - 246
     - 243

The lane came out leaner than the plan's 2,750 cells, because the per-sample terms of the quadratic form are computed once and shared. Everything outside the lanes is about 43,000 cells against the plan's 28,000, mostly because each read-modify-write unit holds three 128-bit registers and its forward mux and adders, and the ingress holds 20 beats of 66 bits in flops. No function was cut or padded to move the count.

The top came to 58,424 cells with the partition as a black box, against the plan's estimate of 30,000 and the limit's 60,000. The normalizer's eight 24 x 25 multiplies, four reciprocal units and the output buffer that covers its credit loop take most of it.

What was not run: timing after synthesis was read only as an estimate, and the top's estimate of -2,178 ps was later traced to constraints that synthesis could not apply (record r03).
