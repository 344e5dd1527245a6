Scad-SRF specification
======================

Scad-SRF fuses aligned bursts of mono and Bayer color frames onto an output grid of twice the base resolution. It is the super-resolution stage of a phone camera ISP. Six identical partitions (``srf_part``, instances ``u_part0`` to ``u_part5``) each accumulate one 64 x 64-point output patch in sixteen SRAM banks. Shared top logic (``scad_srf``) dispatches the input stream to the partitions, collects their finished patches and normalizes them onto the output stream. The block runs at 1.45 GHz on ASAP7, with full scan, March C- memory BIST and a TAP whose controller follows IEEE 1149.1.

This document is the reference for the RTL, the reference model and the testbench. The port and register view is in the interface description, and the plan of the floorplan and clocks in the sections below.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``scad_srf``
     - 1
     - none of its own
   * - partition
     - ``srf_part``
     - ``u_part0`` to ``u_part5``
     - 16 ``fakeram_256x128``, 6 ``fakeram_256x64``

``LANES`` (package ``srf_pkg``) is the number of weight lanes in a partition. It is 4 or 8, so that every lane owns 16/``LANES`` banks, and it is fixed after the first synthesis at the value whose partition cell count lies nearest 50,000. The partition takes ``LANES`` from the package, and the top reads the same constant for the identification register, so ``srf_part`` is instantiated without a parameter override.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 966f95c. The changes since the first synthesis came from run r06 (the readout chain along the spine), from flat timing of the final netlists (a BIST start register for each partition) and from the sign-off's crossing check (a reset bypass built of cells that case analysis can hold). A later RTL change needs a reason from a report, a review or a failing test. One has been made since the freeze, at commit 6a0f55f: flat timing of the final netlists (run r08) showed the bus registers clocked about 130 ps ahead of the core registers in the scan modes, so the ``hclk`` root mux now takes ``tck`` from the core root. The frozen RTL is that of commit 6a0f55f.

The outline of each level follows from the frozen netlist:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - basis
   * - partition
     - 302.076 x 203.168 um (61,372 um²)
     - 302.076 x 201.960 um (61,007 um²)
     - 56% starting utilization of cells and macros, 3:2 (section Floorplan)
   * - top
     - 1,004.778 x 440.640 um (442,745 um²)
     - 1,002.618 x 438.480 um (439,628 um²)
     - six partition outlines in two rows of three, 12 um channels, and the west, east and south strips (section Floorplan)

At the top, the partitions fill 83.8% of the core, and after routing the top's own cells fill 16.4% of the rest (run r07), so the top's outline is set by the partitions and strips rather than by a starting utilization.

Data formats
------------

Segments
~~~~~~~~

The input stream carries segments. A segment is one header beat, marked by ``s_axis_tuser[0]``, followed by zero or more data beats of one frame of one patch. ``s_axis_tlast`` marks the last beat of the segment, which is the header beat itself when the segment has no data.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``part``
     - partition 0 to 5
   * - 6:3
     - ``frame``
     - 0 to 7 mono, 8 to 15 color; frame 0 is the base frame
   * - 12:7
     - ``row``
     - first row of the segment (pixel row for mono, quad row for color)
   * - 20:13
     - ``align_x``
     - signed horizontal alignment of the frame, in 1/64 base pixel
   * - 28:21
     - ``align_y``
     - signed vertical alignment, in 1/64 base pixel
   * - 29
     - ``last``
     - last segment of the patch
   * - 63:30
     - reserved
     - ignored

Every frame covers a 36 x 36-pixel window. The output patch covers the centre 32 x 32 pixels of that window, so the window has a halo of two pixels on each side.

A mono data beat holds four adjacent pixels of one row, pixel 4b + i in bits 16i + 15 to 16i for beat b of the row. A mono row is 9 beats and a mono frame has 36 rows. Each pixel is one mono sample.

A color data beat holds one Bayer quad, R in bits 15:0, Gr in 31:16, Gb in 47:32 and B in 63:48. Beat b of quad row r covers pixels 2b to 2b + 1 of pixel rows 2r and 2r + 1. A color row is 18 beats and a color frame has 18 quad rows. Each quad is one color sample at the quad's centre, with the values R, G = (Gr + Gb) >> 1 and B.

Data beat n of a segment (counting from 0 after the header) belongs to row ``row`` + (n div W) and column n mod W, where W is 9 for mono and 18 for color. Samples in rows past the end of the frame (36 mono, 18 color) are dropped without an error.

Positions and footprints
~~~~~~~~~~~~~~~~~~~~~~~~

Positions on the output grid are held in units of 1/32 of a grid point. A grid point is half a base pixel, and grid point (0, 0) lies on base pixel (2, 2) of the window. For a mono sample at pixel (x, y) and a color sample at quad (x, y):

.. list-table::
   :header-rows: 1

   * - sample
     - U (horizontal)
     - V (vertical)
   * - mono
     - 64 (x - 2) + ``align_x``
     - 64 (y - 2) + ``align_y``
   * - color
     - 128 x - 96 + ``align_x``
     - 128 y - 96 + ``align_y``

The sample's footprint is the 4 x 4 grid points from (bx, by) to (bx + 3, by + 3), with bx = (U >>> 5) - 1, fx = U mod 32, and by and fy likewise from V (arithmetic shift, so bx is floored). The offset of footprint column j (0 to 3) from the sample is DX = 32 (j - 1) - fx, in 1/32 grid point, and DY = 32 (k - 1) - fy for footprint row k. DX and DY lie in -63 to 64. Footprint points outside 0 to 63 in either axis are dropped. bx and by lie in -9 to 68 and fit a signed 8-bit field.

Banks
~~~~~

Grid point (gx, gy) lies in bank (gx mod 4) + 4 (gy mod 4) at address 16 (gy div 4) + (gx div 4). Any footprint touches each of the sixteen banks exactly once. Bank b holds, for each of its 256 points, the 128-bit word below.

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - field
   * - 127:104
     - Y sum
   * - 103:80
     - R sum
   * - 79:56
     - G sum
   * - 55:32
     - B sum
   * - 31:16
     - mono weight
   * - 15:0
     - color weight

Every field adds modulo its width. The widths are derived in the section on sum widths, and no field can wrap in a patch of at most eight frames of each kind.

Structure tensor and kernels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel of base pixel (x, y) is derived from the upper eight bits of the base frame's pixels, P = pixel >> 8. Let W(i, j) = P(clamp(x + i), clamp(y + j)) for i and j in -2 to 2, where clamp limits a coordinate to 0 to 35. For each of the nine inner positions (i, j) with i and j in -1 to 1:

* gx = W(i + 1, j) - W(i - 1, j)
* gy = W(i, j + 1) - W(i, j - 1)

The tensor sums are Sxx = sum of gx², Syy = sum of gy² and Sxy = sum of gx gy over the nine positions, and T = Sxx + Syy. Sxx and Syy fit 20 bits, Sxy a signed 21 bits. The normalized terms are zero where T < 64. Otherwise, with m = floor(log2 T) and s = max(m - 7, 0), they are nxx = Sxx >> s, nyy = Syy >> s and nxy = Sxy >>> s, which lie in 0 to 255 and -128 to 127. The kernel coefficients are

* k11 = 32 + (nxx >> 1), in 32 to 159
* k22 = 32 + (nyy >> 1), in 32 to 159
* k12 = nxy >>> 1, in -64 to 63

The weight falls faster across an edge than along it, because the gradient across an edge raises the coefficient of that axis. The constant 32 keeps every kernel positive definite and gives a flat area a round footprint whose weight falls to 1/e at one grid point.

Weights and contributions
~~~~~~~~~~~~~~~~~~~~~~~~~

For a footprint point with offsets DX, DY and the kernel of its sample:

* q = k11 DX² + 2 k12 DX DY + k22 DY², a signed value that fits 23 bits
* i = 0 where q < 0, else min(q >> 12, 63)
* w = WT[i], an 8-bit weight from the table below, which is round(255 exp(-i/8)) for each i

.. code-block:: text

   WT[0..15]  = 255 225 199 175 155 136 120 106  94  83  73  64  57  50  44  39
   WT[16..31] =  35  30  27  24  21  18  16  14  13  11  10   9   8   7   6   5
   WT[32..47] =   5   4   4   3   3   2   2   2   2   2   1   1   1   1   1   1
   WT[48..63] =   1   1   0   0   0   0   0   0   0   0   0   0   0   0   0   0

A mono sample of value v adds (w v) >> 5 to the Y sum and w to the mono weight. A color sample adds (w R) >> 5, (w G) >> 5 and (w B) >> 5 to the R, G and B sums and w to the color weight. Every footprint point inside the patch is added, also with w = 0.

Kernel of a sample
~~~~~~~~~~~~~~~~~~

A base-frame sample uses the kernel of its own pixel. A sample of any other frame uses the kernel of the nearest base pixel (nx, ny), where nx = clamp(x + ((``align_x`` + 32) >>> 6)) for mono and nx = clamp(2 x + 1 + (``align_x`` >>> 6)) for color, and ny likewise. The base frame's alignment is the one in the header of its first segment (row 0); the alignment fields of its later segments are ignored. Every other segment uses its own header's alignment.

Sum widths
~~~~~~~~~~

A mono sample adds to a grid point when the point lies in its footprint. Mono samples lie two grid points apart in each axis and a footprint spans four, so a grid point receives exactly four samples of each mono frame, and one sample of each color frame (four grid points apart). With eight frames of each kind a point therefore receives at most 32 mono and 8 color contributions.

.. list-table::
   :header-rows: 1

   * - field
     - largest contribution
     - largest sum
     - width
   * - Y sum
     - (255 x 65,535) >> 5 = 522,232
     - 32 x 522,232 = 16,711,424
     - 24 bits (16,777,215)
   * - R, G, B sums
     - 522,232
     - 8 x 522,232 = 4,177,856
     - 24 bits
   * - mono weight
     - 255
     - 32 x 255 = 8,160
     - 16 bits
   * - color weight
     - 255
     - 8 x 255 = 2,040
     - 16 bits

A patch that repeats frames can exceed these sums, and the fields then wrap. The reference model wraps them the same way.

Normalization and output
~~~~~~~~~~~~~~~~~~~~~~~~

For a sum S and its weight W the output value is 0 where W = 0, and otherwise min(65,535, (S x floor(2^24 / W)) >> 19). Y uses the mono weight, and R, G and B the color weight.

A finished patch leaves on ``m_axis`` as 2,048 beats in raster order, two horizontally adjacent points a beat. Beat n holds points (2 (n mod 32), n div 32) in bits 63:0 and (2 (n mod 32) + 1, n div 32) in bits 127:64. Each point is Y in bits 15:0, R in 31:16, G in 47:32 and B in 63:48 of its half. ``m_axis_tuser`` gives the partition on every beat of the patch and ``m_axis_tlast`` marks beat 2,047.

Patches
-------

A patch of partition p is the sequence of segments for p from the end of its previous patch (or from reset) to the first accepted non-base segment whose ``last`` bit is set. It must start with the base frame, which must arrive whole and in row order before any other frame of the patch. The other frames may follow in any order, and segments of different partitions may interleave at segment granularity. A patch starts with its first accepted base segment, even an empty one; a discarded segment starts none.

The partition checks the order. It discards a segment, sets its order error and otherwise ignores the segment (its ``last`` bit too) when the segment is:

* of frame 0, and its first row is not the number of base rows received so far in this patch;
* of another frame, and the base frame of the patch is not yet complete.

A base segment that ends in the middle of a row leaves that row incomplete, and the next base segment must start at that row again. Samples of a base row that a segment leaves incomplete are not accumulated; only the row sent again counts. The ``last`` bit of a base segment is ignored, so a patch always ends on a non-base segment and always holds a whole base frame. A frame sent twice adds twice.

The top discards a segment whose ``part`` is 6 or 7 and one whose first beat lacks ``s_axis_tuser[0]``, up to and including its ``s_axis_tlast`` beat, and sets the matching error flag when the segment leaves its input buffer, in stream order. A bad segment taken behind one for a partition that cannot take it yet is therefore flagged only once that one has passed, which can be thousands of cycles later. It reads ``s_axis_tuser[0]`` only at the first beat of a segment.

Partition phases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - phase
     - what the partition does
   * - 0
     - idle
     - no patch in progress
   * - 1
     - accumulating
     - a patch has started and its samples have not all left the lanes
   * - 2
     - waiting
     - the readout has started and the first output beat waits for the collector
   * - 3
     - reading out
     - output beats are leaving and the banks are cleared behind them
   * - 4
     - clearing
     - zeros are written to all banks after reset or BIST
   * - 5
     - BIST
     - March C- runs on the 22 SRAMs

After the last segment of a patch the partition finishes all of its samples, then reads the banks out, two points a cycle, and writes zero to each word after reading it. Its ingress keeps taking the next patch's beats into its buffer during waiting and readout, but the partition starts to process them only when the last bank word is cleared. A patch therefore holds all of its own samples and no others.

Throughput and the upstream's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = L a partition accumulates one sample every 16/L cycles: every two cycles at L = 8, which is 725 M samples/s a partition and 4.35 G samples/s for the engine on mono frames, or 90.6 M samples/s a lane. A color beat carries one sample, so color frames are bound by the input port at one sample a cycle for the engine.

A partition's ingress buffers 20 beats, two one-row mono segments. The input stream serves one segment at a time and stalls while the segment's partition has no room, so full rate needs one-row segments sent round-robin over the partitions that are accumulating. A partition waits and reads out for 2,048 cycles or more, and meanwhile takes beats only until its 20-beat buffer is full. The upstream must leave a partition out of its rotation from that partition's last segment until the patch has left on ``m_axis`` (the partition's phase returns to idle, or the patch's last output beat is seen), and serve the others meanwhile. It should stagger patch ends by at least 2,048 cycles, because the collector reads out one partition at a time.

The base frame runs at the rate of its tensor pass, 76 cycles a row, instead of 72, and its last sample enters the lanes at most 3,200 cycles after its first data beat at L = 8 when the input never stalls.

Partition microarchitecture
---------------------------

The partition is a pipeline: ingress, position and kernel lookup, sample issue, weight lanes, read-modify-write units with their banks, and readout.

Ingress
~~~~~~~

A 20-beat buffer behind the dispatch link. Its parser tracks the segment, row and column of each beat and applies the order rules. Base rows go to the kernel store, the other frames' beats to the position unit.

Kernel store and slot plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel store is six ``fakeram_256x64`` macros. Base row r lies in macro r mod 6 at address 36 (r div 6) + x. Its word holds the base pixel in bits 15:0, k11 in 31:16, k12 (sign-extended) in 47:32 and k22 in 63:48.

During the base frame the store runs a fixed two-cycle slot plan:

.. list-table::
   :header-rows: 1

   * - slot
     - accesses
   * - A
     - one window read in each of the five macros of rows c - 2 to c + 2 (clamped) for the tensor row c, and one write of an incoming base pixel of row c + 3 to the sixth macro, with zero kernel fields
   * - B
     - the kernel write of one pixel of row c, and one replay read of row c - 1

Five consecutive rows lie in five different macros, and the incoming row c + 3 in the sixth. Clamped rows share a macro and an address, so one read serves them. The tensor pass for row c reads columns 0 to 35 in 38 column steps of two cycles (steps 36 and 37 repeat column 35), so a row takes 76 cycles. It starts when rows up to min(c + 2, 35) are complete, the window reads of row c - 1 have finished and the replay of row c - 3 has finished. Kernel writes trail their window reads by seven column steps, so the replay of row c - 1 begins about five steps into the pass of row c, and the replay must trail the kernel writes by fewer than six rows so that the two never meet on one macro. Row r is written only while r is at most three rows ahead of the tensor row in progress, or of the next one to run. The replay of row c - 1 issues each base sample to the lanes one row behind the tensor pass, and the replay of row 35 follows the pass of row 35.

After the base frame the store serves one kernel read for each sample of the other frames.

Weight lanes
~~~~~~~~~~~~

Each sample is broadcast to all lanes as one record (base point bx, by, fractions fx, fy, k11, k12, k22, mono or color, and the values). Lane i owns banks i, i + L, i + 2L and so on, and handles one of them a cycle. For bank b (column c = b mod 4, row r = b div 4) the lane takes j = (c - bx) mod 4 and k = (r - by) mod 4, which give the point gx = bx + j, gy = by + k and the offsets DX and DY. It issues the bank's read as soon as the address is known and computes the weight and the contribution in the following stages.

Read-modify-write unit
~~~~~~~~~~~~~~~~~~~~~~

Each bank has one read-modify-write unit on the macro's single port. For a contribution to address a:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - e0
     - the macro takes the read of a
   * - e1
     - the read data is registered
   * - e1 to e2
     - the forward mux selects the sum register when the previous contribution to this bank had address a and its write comes after e0, else the registered read data; the adder adds the contribution
   * - e2
     - the sum register takes the result
   * - e3
     - the macro takes the write of the sum register to a

At L = 8 a bank receives at most one contribution every two cycles, so reads fall on even and writes on odd edges of its own sequence. The write of contribution n comes at e3, after the read of contribution n + 1 at e2, and before the read of contribution n + 2 at e4.

No update is lost. Contribution n + 1 reads at e2 of contribution n. If it has the same address, the value in the macro lacks contribution n, and the forward mux takes the sum register, which holds it from e2 on. Contribution n + 2 reads at e4, after the write of n at e3, and the write of n + 1 comes at e5, so its read sees every earlier contribution. At L = 4 a bank receives at most one contribution every four cycles, every read follows the write before it and the forward mux is never selected. An assertion in the unit checks, at every read-data selection, that the forward mux is taken exactly when the previous contribution has the same address and has not yet been written.

Readout and clearing
~~~~~~~~~~~~~~~~~~~~

Readout reads beat n's two points from their two banks, sends them on ``out_data`` (the even point in bits 127:0) and writes zero to both words three cycles after the read, through the read-modify-write pipeline with the operand deselected. Within a row a bank is read every second beat, so a beat is held back for one cycle when its bank was read exactly three cycles earlier, because that read's clearing write takes the port then. A patch of 2,048 beats leaves in about 2,053 cycles while ``out_ready`` stays high. ``out_last`` marks beat 2,047.

Clearing after reset and after BIST writes zero to all 256 words of the 16 banks in parallel, in 256 cycles. The phase reads 4 (clearing) while ``rst_n`` is low and returns to 0 on the 263rd ``core_clk`` edge after ``rst_n`` rises, or on the 262nd edge after the one on which ``bist_done`` rises at the end of a March run. These cycles are the 256 zero writes and the pipeline. The ingress takes beats during clearing, from one cycle after ``rst_n`` rises, and the partition processes them once the last word is cleared.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 689.655 ps (1.45 GHz)
     - stream ports, dispatch, partitions, collection, normalizer, BIST
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite registers
   * - ``tck``
     - 20 ns
     - TAP, and every root in the scan modes

The three clocks are asynchronous to each other. ``core_clk`` and ``hclk`` each pass a root mux (``srf_clock_mux``) that selects ``tck`` while the TAP holds test mode. The ``hclk`` mux takes ``tck`` from the output of the ``core_clk`` mux, so that in test mode the layout can tap the short bus tree off the core tree and clock the bus registers together with the core registers.

At the top, the core root feeds three branches. The partitions' branch reaches the six clock pins about 165 ps after the root at SS, and the pins must lead the top's registers by the partitions' own insertion delay (354 ps at SS in run r09) for the two levels to meet. The top's register tree therefore starts behind a short chain of clock buffers at the root (four in run r09), which brings the lead to 314 ps, and the partitions' registers trail the top's relays by about 40 ps, against the 30 ps that the partition port budgets allow for arrival against the mean. Flat timing of the final netlists judges the boundary. The chain is not made longer, because every port path of the top pays the 5% derates on it at both ends. The ``hclk`` mux's test input is joined to the core tree buffer whose arrival puts the bus registers at the core registers' mean arrival in test mode.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - all three at their periods
     - test mode 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - ``tck`` at 20 ns at every root
     - test mode 1, ``scan_en`` 1
   * - ``capture``
     - ``tck`` at 20 ns at every root
     - test mode 1, ``scan_en`` 0
   * - ``bist``
     - all three at their periods
     - BIST select 1

Resets
~~~~~~

Each reset clears its own domain alone. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - all core registers; then 256 cycles of bank clearing, and the control word is sent again
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - all ``hclk`` registers; then the control word (now its reset value) is sent again
   * - ``trst_n``
     - 10 ns
     - the TAP to Test-Logic-Reset, instruction IDCODE, test mode and BIST select 0

``core_rst_n`` is synchronized on both edges by two ``core_clk`` flops (``srf_reset_sync``) and reaches the partitions through one more register stage each, so every core register enters and leaves reset on a timed ``core_clk`` edge. The top's own units take the synchronizer's output through a stage of their own beside each unit, so that no reset net crosses the die in one cycle. No ASAP7 scan flop has an asynchronous reset, so the core resets synchronously. In test mode the synchronizer is bypassed to the raw port. The minimum length covers the synchronizer, the partition stage and three ``hclk`` cycles, so that the ``hclk`` side sees every core reset.

``hresetn`` is released by the bus on an ``hclk`` edge and serves the ``hclk`` registers directly as a synchronous reset, so an access in the first cycle after release is taken. It is synchronized only where it enters the core domain.

``trst_n`` resets the TAP asynchronously. The TAP is not scanned, so its state, instruction, test-mode and BIST-select flops have an asynchronous reset and test mode is 0 even while ``tck`` stands still.

Either reset clears the control handshake on both sides. After either release the ``hclk`` side sends the whole control word again, and ``s_axis_tready`` stays low until the core copy has arrived.

A core reset in the middle of traffic loses the patches in progress. The banks are cleared before the first new sample, and the output stream starts again with a whole patch. An ``hclk`` reset leaves the core running, with ``CTRL.ENABLE`` back at 0 once the word arrives, so the input stops at the next beat and the patches already taken complete. A TAP reset during BIST ends no run in progress.

Enables and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~

Each memory macro of a partition is enabled, and each gated clock runs, in the cycles given below. A cycle here is the rising ``core_clk`` edge that ends it: a macro is enabled in a cycle when its chip enable is 1 at that edge, and a gated clock runs in a cycle when it passes that edge.

Macro clocks. The 22 macros of a partition (kernel-store macros 0 to 5, ``fakeram_256x64``, and banks 0 to 15, ``fakeram_256x128``) take ``core_clk`` without a gate, so the clock of every macro runs in every core cycle, in every mode and during reset. Only the chip enable decides whether a macro is accessed, and a macro is enabled exactly in the cycles in which it is read or written.

Chip enables. The pins of each macro come from its functional port while the macro's BIST mode register is 0, and from its BIST registers while it is 1. Each macro has its own copy of the BIST mode and BIST enable, registered one cycle behind the partition's March C- controller and reset to 0.

.. list-table::
   :header-rows: 1

   * - mode
     - kernel-store macro m
     - bank b
   * - functional (BIST mode 0)
     - enabled in cycle t + 1 exactly when one of these accesses of the slot plan selects macro m in cycle t: a slot-A window read of the tensor row in progress (m holds one of rows c - 2 to c + 2, a clamped row read once); the slot-A write of an incoming base pixel to the macro of its row; the slot-B kernel write; the slot-B replay read; or, after the replay of row 35, the kernel lookup of a sample of another frame. The two writes set the write enable, the reads do not. No other cycle enables it.
     - enabled at edge e0 of each read-modify-write operation that reads (a lane's contribution, or a readout read) and at edge e3 of every operation (the write of the sum, and the zero write of readout and clearing), and in no other cycle. A read of address a at e0 is therefore always followed by the write of a three cycles later, a write either follows a read of its address three cycles earlier or writes zero, and a read and a write never fall in one cycle. Clearing enables all sixteen banks together for 256 consecutive zero writes at addresses 0 to 255.
   * - BIST (BIST mode 1)
     - the BIST bus: enabled in each of the 2,560 cycles of the March elements, one access a cycle, and not in the first cycle of the run nor in the six drain cycles after its last access, although the BIST mode is still 1 in those seven cycles. The functional enable is ignored.
     - the same as the kernel-store macros. In every cycle of the run all 22 macros of the partition have the same enable, write enable and address, and write the same all-zero or all-one word.
   * - reset and idle
     - 0 from the first edge of a core reset. 0 while the partition is idle.
     - 0 from the first edge of a core reset; after its release, the clearing above. 0 while the partition is idle.

The partition is idle when it holds no beat in its ingress, no base row or sample in the kernel store, position unit or lanes, no operation in a read-modify-write unit, and is not reading out, clearing or in BIST. This holds in the idle phase and in the accumulating phase between segments, for instance while a patch waits for its next frame. With the whole engine idle, every enable of the 132 macros is 0.

Gated clocks. A clock gate (``srf_clock_gate``, the kit's integrated clock gate) passes a rising edge of ``core_clk`` exactly when its enable was 1 before that edge (the gate's latch is open while the clock is low), or when ``scan_en`` is 1. Outside the scan modes:

.. list-table::
   :header-rows: 1

   * - gated clock
     - runs in a cycle when
   * - lane i (``u_gate``)
     - a sample's term is in the lane's term, form, weight, product or add stage, and in every cycle in which the partition's ``rst_n`` is low, so that the lane's reset values are clocked in
   * - bank b, read data (``u_read_gate``)
     - the bank was read at the previous edge (edge e1 of an operation that reads), and only then
   * - bank b, sum (``u_sum_gate``)
     - an operation is in its add stage (edge e2 of every operation, reads and clearing writes alike)
   * - shared record (``u_shared_gate``)
     - a sample is taken into the lanes' record or is in its stages, and while ``rst_n`` is low
   * - readout output and skid (``u_out_gate``, ``u_skid_gate``)
     - a readout beat is loaded into the output or skid register

While the partition is idle, every one of its gated clocks is stopped. A lane or bank clock therefore runs only for a sample or an operation in flight, for readout and clearing, and during reset.

The enable check (``make enable-check``) checks these rules on every core cycle of every testbench run, at the pins of the macro models and of the clock gates, by watchers bound to those modules (``tb/srf_enable_check.sv``), so the same check can run on the RTL and on the netlists. Because it reaches inside the design, it stands beside the testbench runs that sign-off makes and is left out of them (the testbench compiles it only with ``SRF_ENABLE_CHECK`` defined), so the sign-off mutant check does not see what it catches. ``make enable-check-mutants`` patches mutants into a copy of the RTL, and each must fail it: four that keep a macro enabled while idle or out of step in BIST, and five that break the slot plan (steps 36 and 37 of a pass reading column 0, the replay reading in slot A as well, base rows written four rows ahead, a pass starting with row c + 2 incomplete, and a pass starting before the replay of row c - 3 has ended). It takes a partition as idle once the input and output streams and the core reset have been quiet for 500 cycles, no BIST run can be in progress, and none of the partition's banks has been enabled for 1,000 cycles, and then requires every enable of the partition at 0 and every one of its gated clocks stopped. In functional mode it requires every bank read to be written back three cycles later to the same address, and every bank write to follow a read of its address three cycles earlier or to write zero. In functional mode, from 16 cycles after a core reset, it also follows the kernel store's slot plan (section "Kernel store and slot plan") from the first base write of each base frame (row 0, column 0), and requires: base writes in pixel order, with a row that a segment left incomplete written again from column 0, each at most three rows ahead of the tensor row and with zero kernel fields; window reads of the clamped rows c - 2 to c + 2 in one column, in slot A, every second cycle through a pass of 38 steps with columns 0 to 35, 35 and 35, each read after its pixel's base write, and passes in row order, the pass of row c starting only once base rows up to min(c + 2, 35) are whole and the replay of row c - 3 has ended; kernel writes in slot B, in pixel order, each after its pixel's base write and of the pass row (or the row before it while the next pass runs); replay reads one at a time in slot B, in pixel order, each after its pixel's kernel write, with the replay of row 35 after the pass of row 35; and, after that, kernel lookups only of pixels whose kernels are written. Slot A is taken from the first window read after a reset. At most one kernel-store macro is written in a cycle, and no cycle has exactly two reads. Of the data it checks only that the base writes' kernel fields are zero. In a BIST run and the clearing after it, it requires the six kernel-store macros of a partition to share their enable, write enable, address and written word in every cycle, the sixteen banks likewise, and a kernel-store access only together with the same BIST access on the banks. A flattened partition netlist has its clock gates inlined as ICGx1 cells, so ``make enable-check-netlists`` (``SRF_ENABLE_NETLIST`` defined) binds the gate watchers to those cells and watches their gated clocks, and runs every testbench run on the final netlists of both levels. It also runs a copy of the partition netlist with one clock gate's enable tied high, which must fail it.

Test
----

The SCAN instruction sets test mode, which sends ``tck`` to every root and bypasses the reset synchronizers. Shift and capture run at 50 MHz. Each partition has six chains and the top four, balanced within 3% at each level and ordered by placement. Top chain 6p + c is chain c of partition p, and chains 36 to 39 are the top's own. The TAP's registers are not scanned. A lockup latch closes each partition chain ahead of ``scan_out``, and one stands at every change of clock domain in the top's chains. Scan outputs are gated by test mode. Clock gates take ``scan_en`` as their test enable.

The BIST instruction sets BIST select. Its rising edge starts one run of each partition's March C- controller, which tests the partition's 22 macros in parallel at the core clock: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0) over 256 words, with all-zero and all-one words, about 2,600 cycles. A partition starts its run once it is not reading out and is between segments. A partition that is waiting for the collector or reading out finishes its readout before its run, and one whose patch has taken its last segment, with samples still in the lanes, finishes that patch and its readout first. Only a patch that is still taking segments is lost, and the beats still buffered are processed afterwards under the order rules. The input stream stops at the next segment boundary while BIST select is 1. After the run the partition clears its banks and returns to idle. The STATUS instruction shifts out six done bits (bits 5:0) and six fail bits (11:6). BIST signals are registered beside each macro, so the BIST mux adds one mux level to the read-modify-write loop.

Reset of the core during a run ends the run with done and fail at 0.

Partition port budgets
----------------------

Every core-clock port of ``srf_part`` meets a register of the top beside the partition: a relay stage of the dispatch or readout link, the partition's reset stage, or a status or BIST register. The partition is hardened against port delays that stand for the top's side of these paths, counted from the mean clock arrival at the partition's registers in ``func`` and ``bist``.

.. list-table:: Top side of a partition port at SS
   :header-rows: 1

   * - item
     - time
   * - clock-to-output of the relay register with a buffer load
     - 70 ps
   * - buffer and wire across a channel of at most 12 um
     - 25 ps
   * - arrival of the port registers against their mean
     - 30 ps
   * - 5% derate on the above
     - 5 ps
   * - total
     - 130 ps

An output of the partition meets the relay register's setup time (about 30 ps) in place of the clock-to-output, so the same total covers it. Every core-clock port (``rst_n``, ``in_*``, ``out_*``, ``status_*``, ``bist_*``) therefore has an input or output delay of 30% of the period, 206.9 ps, with a minimum of 0. This leaves the top 77 ps above its estimate and the partition 689.655 - 206.9 - 20.7 = 462 ps for its own side of each path. In ``shift`` and ``capture`` every port is timed against ``tck`` with 8 ns outside, as at the top.

Every output is also held to a transition of 160 ps, half the library's limit at SS, into its 4 fF load. The top places a buffer at each partition pin, and the partition's view gives the transition at the pin, so a port net left long inside the partition shows as a slew fault at the top and nowhere in the partition's own checks.

Floorplan
---------

The partition outline is 3:2 at 56% starting utilization, counting cells and macros over the core. All ports lie on the south edge on M5. The sixteen banks stand in eight columns of two, flush with the north core edge, above a port strip. The columns face each other in pairs, mirrored on the left and unmirrored on the right, so that their pin edges share one logic channel. Two pairs lie west of the centre and two east, and the kernel store stands in the centre as a facing pair of three macros. The partition routes on M1 to M6 and leaves every third M6 track to the top. Its power pins are M6 straps.

.. figure:: images/srf_part.png
   :alt: routed partition, sixteen bank macros in four facing pairs with the kernel store in the centre

   The routed partition of run r11, as used since, north up with the ports on the south edge. The outlined dark blocks are the sixteen banks in four facing pairs and the six kernel-store macros in the centre. Standard cells are coloured by unit and shaded by density: blue the ingress, green the kernel store, structure-tensor unit, position unit, sample issue and record stage, orange the weight lanes, red the read-modify-write units, yellow the readout, purple BIST, scan and partition control, and grey the clock tree.

The outline follows from the synthesized netlist. At ``LANES`` = 4 the partition's standard cells take 7,383 um² and its 22 macros 26,685 um² (16 x 16.72 x 84 plus 6 x 16.72 x 42), so 56% needs a core of 60,836 um², or 302.1 x 201.4 um at 3:2. The core is snapped to whole sites and to a row count of 4 mod 8, which puts its top edge on the M4 grid where the macro pins meet their tracks: 302.076 x 201.960 um, 55.8% utilization, in a die of 302.076 x 203.168 um. The banks (168 um) leave a port strip of about 34 um.

.. list-table:: Partition macro columns
   :header-rows: 1

   * - group
     - orientation (west, east column)
   * - bank pair 0
     - MY, R0
   * - bank pair 1
     - MY, R0
   * - kernel store, macros 0 to 2 and 3 to 5
     - MY, R0
   * - bank pair 2
     - MY, R0
   * - bank pair 3
     - MY, R0

A column pair is two 16.72 um columns with a channel of 18.022 um between their pin edges. Which banks share a pair follows ``LANES``. At ``LANES`` = 4, pair p holds banks p, p + 4, p + 8 and p + 12, which are the four banks of lane p. Pairs 0 and 1 abut, and so do pairs 2 and 3, while a gap of about 22.4 um is left on each side of the kernel store. Standard cells therefore stand in the port strip, the four bank channels, the kernel store's channel, the two gaps beside the kernel store and the area below it. The partition's M6 tracks lie at y = 0.080 and 0.144 um plus multiples of 0.192 um, and the top's at 0.016 um plus multiples of 0.192 um, so the partition origin must lie on a 0.192 um grid in y in both orientations.

Logic placement
~~~~~~~~~~~~~~~

The read-modify-write units are the only logic placed by rule. During global placement each unit, with the logic that feeds that unit alone, is fenced into a 7.02 um strip along its own macro's pin edge. A fence also keeps every other cell out, so while the fences stand only the middle 3.98 um of each channel is open to other logic. The fences are removed before repair. Every other unit stands where timing-driven global placement puts it. The registers of run r11's final database lie as below, by their instance names. Combinational cells carry no hierarchy in their names and are not counted.

.. list-table:: Partition registers by region, run r11
   :header-rows: 1

   * - region
     - registers
   * - port strip
     - the ingress (97% of its registers), 30% of the readout, and parts of lanes 0 and 3
   * - bank channels
     - all of the read-modify-write units of the channel's four banks, parts of lanes 0, 1 and 3, and some of the readout in channels 2 and 3
   * - gap west of the kernel store
     - the record stage that broadcasts each sample to the lanes (88%), the first stage of every lane, most of lane 1, half of the position unit and the sample issue, and the BIST controller
   * - kernel store's channel and the area below it
     - the kernel store's control, the other half of the position unit and the sample issue, half of the structure-tensor unit, and the partition's control
   * - gap east of the kernel store
     - the other half of the structure-tensor unit, half of the readout and most of lane 2

Lane placement
~~~~~~~~~~~~~~

No fence holds the lanes, because each drives the units of four banks. A lane reads 131 bits of each sample from the record stage in the west gap (the term fields and the three values) and drives 104 bits to its four units (the bank address, four requests, four sums and two weights). Global placement draws each lane out along the path between the two. The first-stage sum (``form_q``) of every lane stands beside the record stage, and the later stages reach toward the lane's channel. Lanes 1 and 2, whose pairs border the gaps, sit mostly in the gap next to their pair. Lanes 0 and 3 spread over their own channel, the neighbouring channel and the port strip, and lane 3 also over the east gap. Room did not keep the lanes out of their channels. After global placement the middle 3.98 um of each channel, 670 um² of the macro band, held about 90 to 140 um² of cells.

.. list-table:: Lane registers and output wires, run r11
   :header-rows: 1

   * - lane
     - registers in its own channel
     - other registers
     - output register to its farthest bank, median and longest
     - routed output wire per register, median and longest
   * - 0
     - 107 of 303
     - 105 port strip, 60 channel 1, 31 west gap
     - 87.5 um, 139.7 um
     - 123 um, 215 um
   * - 1
     - 64 of 303
     - 239 west gap
     - 45.5 um, 85.4 um
     - 116 um, 249 um
   * - 2
     - 4 of 303
     - 279 east gap, 12 west gap, 8 kernel store's channel
     - 69.3 um, 117.4 um
     - 157 um, 447 um
   * - 3
     - 88 of 303
     - 99 east gap, 75 channel 2, 21 port strip, 12 west gap, 8 kernel store's channel
     - 60.6 um, 141.6 um
     - 127 um, 356 um

The output registers are those of the add stage (sums, weights and valid) and the bank address, 101 a lane. The distance to a bank runs along x and y from the register's centre to the nearest point of the bank's pin edge. The routed wire of a register counts its output net and the nets behind the buffers and inverters that repair puts on it, up to the cells of the units. The 404 output registers drive 55.5 mm of the partition's 904 mm of routed wire, through 1,419 buffers and inverters.

The partition meets setup and hold in every mode with the lanes placed this way (run r11), so they are left where global placement puts them. A placement that holds each lane in its own channel has not been tried. Every output register of a lane must lie within 150 um of the pin edge of each of its own banks, and the floorplan check holds the placed partition to this bound.

Top
~~~

The top places the partitions in two rows of three, the north row unmirrored and the south row mirrored about the x axis, so that all port edges face one east-west channel. Channels between partitions are at most 12 um wide. The stream input and dispatch lie in a west strip, collection, normalizer and stream output in an east strip, and the registers, TAP and BIST control in a south strip with the AHB-Lite, TAP, scan and clock pins. Every stream input register stands within 40 um of the spine's axis, so that one short branch of the clock tree serves them all. The top routes on M1 to M7, over the partitions on the reserved M6 tracks and on M7, and its links carry relay registers across the channel.

The top's die is 1,004.778 x 440.640 um: a 24 um west strip, three partitions with two channels of 11.988 um, a 48 um east strip and a 20 um south strip, with the 12 um spine between the rows. The column pitch is a multiple of 0.432 um, which keeps the partition pins on the top's M5 tracks. The spine alone holds about 460 usable horizontal tracks. Six readout links of 256 bits each would put about 1,500 wires across the cut between the middle and east columns, which overflowed global routing (run r06). The readout therefore runs as one 256-bit chain along the spine with a node at the east end of each column. The node of column c holds the beat of partition c or c + 3 while that partition is served by the collector, and otherwise passes on the node to its west. The collector serves one partition at a time, so the chain carries exactly the beats that six separate links would, with the same latency of three, two and one stages for the west, middle and east columns. The dispatch links still run separately, about 400 wires where they leave the west strip, falling to none at the east end. With a 12 um west strip, global routing crowded these wires and the clock tree at the mouth of the spine, which left the registers there about 40 ps late against the mean clock arrival and cost setup on the first relays (run r07). The 24 um strip gives the stream input, the relays' first stages and their clock leaves room beside the mouth.

Power
-----

The top's grid is an M8 and M9 mesh fed from bumps at a 50 um pitch, with M7 straps down to the partitions' M6 pins and the top's rails. The top's own cells sit in the strips and channels, and their current runs along the M1 and M2 rails to the nearest M7 strap, so the M7 straps are 0.288 um wide and stand every 5.4 um for each net, which gives each partition a feed point every 5.4 um along each of its M6 straps. The partition grid has M1 and M2 rails and M5 and M6 straps, with M5 straps over each macro joined to its M4 supply pins. The rails carry most of the drop, so the M5 straps stand every 2.88 um, a strap pair closes each row end beside a macro, and the core straps come within 0.54 um of the macros to reach the rail below each bank. Static IR drop must stay within 3% per rail at 1.25 times the higher of burst and scan-shift power. The drop is linear in the current, so at the workload's power the levels share 2.4%: 0.4% inside the partition and 2.0% at the top. Each SRAM counts as 4.0 mW (256x128) or 2.0 mW (256x64).
