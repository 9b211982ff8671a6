Assisi-HTD design specification
================================

Assisi-HTD is the hyperspectral target and anomaly detector of the payload processor. It keeps the inverse background covariance of the pixel stream as a 32 x 32 matrix, updates it for every pixel by a Sherman-Morrison rank-one step with forgetting factor 1 - 2^-k, and scores every pixel against the background (RX) and against eight loaded targets (matched filter). It is built in sky130 with the sky130_fd_sc_hd cells and six sky130_sram_macros memories, and runs at 75 MHz. The ports, registers, result beat and every number format are given in the interface document. This document gives the structure, the timing of a pass, the clocks and the floorplan.

Data flow
---------

Pixels arrive as 16 beats of two bands on ``pix_*``. The FIFO writes the beats into a 512 x 32 SRAM that holds 32 pixels and releases a pixel only when it is complete and correctly framed. The mean tracker reads a released pixel back one word (two bands) per cycle, subtracts the running band means, adds the dither, and writes the 16-bit samples r' into one of two sample arrays.

The matrix lives in four 256 x 32 banks, one per update lane. Lane L holds the rows i with i mod 4 = L, so bank L holds eight rows of 32 words, and all four lanes work on the same column j in the same cycle. A pass visits row group R = 0 to 7 (rows 4R to 4R + 3) and, within it, columns j = 0 to 31, one entry per lane per cycle. For each entry a lane reads Q(i,j), subtracts the rounded rank-one term, applies the block scale and writes Q'(i,j) back. From the same Q'(i,j) it accumulates v(i) = sum Q'(i,j) r'(j) for the next pixel, and w(i) = sum Q'(i,j) t_q(j) for the reseed of one target's denominator.

The arrays broadcast u(j), g(j), r'(j) and t_q(j) to every lane each cycle, and each lane registers its own copy at its entry. Pass control forms the RX sum e, the reciprocal s and the row scalars g at the end of a pass, and chooses the block scale step. Detect, beside the target RAM, forms the eight correlations c(q) during the following pass from the broadcast u(j) and the target words on the RAM's read port, keeps the denominators, makes the hit tests and sends the result beat.

Why the forgetting is kept outside the matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stored matrix is Q = mu P, and pass control keeps tau = lambda mu and nu = 1 / mu as scalar floats. Dividing every entry by lambda would need a 32-bit multiplication or a five-term shifted sum in every lane. Multiplying tau and nu by lambda once per pass has the same effect on every score and on the next update, at the cost of two scalar multiplications. The block scale step then only ever raises Q, apart from a rare step down by one after rounding, and tau and nu absorb it too.

Precision
~~~~~~~~~

The review of the plan showed four ways in which fixed formats lose the estimate. Each is closed in the formats of the interface document.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Rule
   * - a bright pixel cancels P(i,i) below the 16-bit rounding of g u
     - s = 1 / (max(tau, e / 1024) + e) leaves P'(i,i) at least P(i,i) / 1025
   * - a dead band grows without bound and the block scale erases the others
     - a dither of +1 or -1 on every sample keeps each band's variance at least 1
   * - scores scaled by 2^k are wrong after a start or a change of k
     - scores are multiplied by the weight W of the estimate, and hits wait until W reaches 2^(k-1)
   * - a background with widely spread eigenvalues loses its small directions to the 16-bit rounding
     - a prior of 2^-16 I, a programmable dither amplitude as diagonal loading, and a sticky fault flag on a non-positive diagonal entry, a non-positive sum of the matrix's entries or a negative e sum
   * - one fixed format for u cannot hold an ordinary and an anomalous pixel
     - u and g carry a 16-bit mantissa and an exponent per element
   * - a reseed from rounded entries cancels to a wrong or negative D
     - w(i) is accumulated exactly from the 32-bit entries, and t^T w is summed exactly

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - FIFO
     - ``htd_fifo``
     - pixel input registers, beat count, framing, 512 x 32 SRAM, pointers, drop counter
   * - mean tracker
     - ``htd_mean``
     - 32 means of 30 bits, dither LFSR, subtract, round, update
   * - arrays
     - ``htd_arrays``
     - two sample arrays, two product arrays (u and u'), row scalars g, target buffer, rotating column registers, broadcast registers
   * - update lane (x4)
     - ``htd_lane``
     - bank, address generator, update datapath, product and reseed accumulators, row sums for e and D, max tracker
   * - pass control
     - ``htd_pass``
     - pass sequencer, e, reciprocal, g multiplier, block scale, tau and nu, sum of the written entries, fault flag
   * - detect
     - ``htd_detect``
     - target RAM, correlation MAC, denominators, scores, hit tests, result register
   * - register port
     - ``htd_regs``
     - reg_clk interface, request crossing, configuration and status registers
   * - top
     - ``htd``
     - reset synchronizers, clock gates, scan ports, ``LANES`` = 4

Memories, clock gates and synchronizers stand behind wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
     - Ports
   * - ``htd_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8 as ``u_sram``, read capture flops
     - ``clk``; port 0 ``p0_en``, ``p0_we``, ``p0_addr[8:0]``, ``p0_wdata[31:0]``; port 1 ``p1_en``, ``p1_addr[8:0]``, ``p1_rdata[31:0]``
   * - ``htd_sram_256x32``
     - sky130_sram_1kbyte_1rw1r_32x256_8 as ``u_sram``, read capture flops
     - ``clk``; port 0 ``p0_en``, ``p0_we``, ``p0_addr[7:0]``, ``p0_wdata[31:0]``, ``p0_rdata[31:0]``; port 1 ``p1_en``, ``p1_addr[7:0]``, ``p1_rdata[31:0]``
   * - ``htd_clock_gate``
     - sky130_fd_sc_hd__sdlclkp_4 as ``u_cell``
     - ``clk``, ``en``, ``test_en``, ``gclk``
   * - ``htd_sync``
     - two flops
     - ``clk``, ``rst_n``, ``d``, ``q``
   * - ``htd_reset_sync``
     - two flops, bypassed under ``test_mode``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_n_out``

A read on either SRAM port that is enabled in cycle c returns its word in the wrapper's ``rdata`` during cycle c + 2. The macro's outputs change after the falling edge of cycle c + 1, so the wrapper captures them in flops at the next rising edge with no logic in between. A write in cycle c takes effect at the edge that ends it. The wrappers tie the byte masks high.

Signals between the units, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``htd_fifo``
     - ``htd_mean``
     - ``pix_avail`` (a complete pixel waits), ``rd_en``, ``rd_word[3:0]`` (the mean tracker reads the oldest pixel), ``rd_data[31:0]`` (two cycles after ``rd_en``), ``pix_pop`` (the oldest pixel is done)
   * - ``htd_mean``
     - ``htd_arrays``
     - ``smp_we``, ``smp_word[3:0]``, ``smp_data[31:0]`` (r'(2w) in 15:0, r'(2w+1) in 31:16), ``smp_last`` (with word 15)
   * - ``htd_arrays``
     - ``htd_mean``
     - ``smp_ready``: a sample array is free; the mean tracker starts a pixel only while it is high
   * - ``htd_pass``
     - ``htd_mean``
     - ``start`` (one-cycle pulse at the start of an initialization pass: clear the means and the LFSR), ``run`` (high from that pulse until ``RUN`` is cleared; the mean tracker starts a pixel only while it is high), ``k[3:0]``
   * - ``htd_regs``
     - core
     - ``cfg_run``, ``cfg_k[3:0]``, ``cfg_rx_thr[15:0]``, ``cfg_tgt_thr[127:0]`` (target q in bits 16q+15:16q), ``mat_req``, ``mat_index[9:0]``; ``cfg_dither[2:0]`` to ``htd_mean``
   * - core
     - ``htd_regs``
     - ``mat_ack``, ``mat_data[31:0]``, ``st_running``, ``st_busy``, ``st_fault``, ``st_valid[7:0]``, ``st_results[31:0]``, ``st_level[5:0]``, ``st_drops[15:0]``
   * - ``htd_regs``
     - ``htd_detect``
     - ``tgt_req``, ``tgt_we``, ``tgt_addr[7:0]``, ``tgt_wdata[31:0]``
   * - ``htd_detect``
     - ``htd_regs``
     - ``tgt_ack`` (one-cycle pulse), ``tgt_rdata[31:0]`` (valid with ``tgt_ack``)

Detect is timed by its own counter from ``pass_start``, which comes in cycle 3 of a pass (the launch is cycle 0), so its only ties to the lanes are the product array and the target buffer. Its read of band j in the target RAM is enabled in cycle j + 4 of the pass, and the word arrives in cycle j + 6. Detect registers u(j), which the arrays hand it in cycle j + 5, beside that word.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``htd_pass``
     - ``htd_detect``
     - ``start`` (initialization pass: every target invalid, result count 0); ``pass_start`` (one-cycle pulse as a prime, update or drain pass begins) with ``pass_update`` (1 for update and drain), ``pass_sh[3:0]`` (signed), ``pass_s_m[23:0]``, ``pass_s_x[9:0]``, ``score_k[3:0]`` (k of the pass that formed u'), ``w_m[23:0]``, ``w_x[9:0]`` (W after the pass that formed u'), ``fault`` (the estimate fault flag), ``rx_m[23:0]``, ``rx_x[9:0]`` (ef of the pixel being updated), ``nu_m[23:0]``, ``nu_x[9:0]`` (nu before this pass's update), all held from ``pass_start`` to the next; ``tload_start`` with ``tload_q[2:0]`` (load target q into the target buffer for the next pass); ``reseed_valid`` with ``reseed_q[2:0]`` and ``reseed_sum[73:0]`` (signed, the exact sum of t_q*(i) w(i))
   * - ``htd_detect``
     - ``htd_pass``
     - ``res_busy``: a result is waiting behind the output register, so no update or drain pass may start
   * - ``htd_detect``
     - ``htd_arrays``
     - ``tbuf_we``, ``tbuf_addr[4:0]``, ``tbuf_data[15:0]``
   * - ``htd_arrays``
     - ``htd_detect``
     - ``u_m[15:0]``, ``u_x[5:0]``: the broadcast u(j) two cycles later, registered, so u(j) in cycle j + 5 of the pass (j = 0 to 255, column j mod 32)

``htd_detect`` also has ``clk``, ``rst_n``, ``scan_en``, the ``res_*`` ports, ``cfg_rx_thr``, ``cfg_tgt_thr``, ``st_valid``, ``st_results`` and the ``tgt_*`` signals of the register port. It applies a reseed only after the recursion of the same target in that pass, and it finishes the scores and denominators of one pass before the scores of the next need them.

Arrays
------

The sample, product and target arrays are registers that turn by one column for every column of a pass, so that each reader takes a fixed position and none of them needs a 32-way select. Position 0 holds column entry[4:0], where entry is the column that the arrays broadcast in the next cycle. In cycle c of a pass (the launch is cycle 0) entry is c - 2, from 255 in cycle 1 until it stops at 255 in cycle 257, and the lanes take column j in cycle j + 3. A launch loads the product u formed and the target loaded during the previous pass into their rotating copies, and the sample array that the pass takes turns in place. The array that the mean tracker fills, the product being formed (u') and the target buffer being loaded are written by address and never turn.

.. list-table::
   :header-rows: 1

   * - Output
     - Taken from
   * - ``bc_u_m``, ``bc_u_x``
     - product, position 0
   * - ``bc_r``
     - position 0 of the sample array in use, or 0 in a pass that takes no pixel
   * - ``bc_t``
     - target copy, position 0
   * - row scalar operand (``hn_m``, ``hn_x``)
     - a register holding u(count): u'(0) at a launch, product position 2 while the count runs, held once the count stops at 255
   * - ``own_u_m``, ``own_u_x`` of lane L
     - at entry 32R, row 4R + L, which a register for the lane took from position 0 when entry[4:0] was 4R + L in the group before; at entry 255, position L + 29
   * - ``u_m``, ``u_x``
     - ``bc_u_m``, ``bc_u_x`` through two registers

Launches come at least 270 cycles apart, so entry is 255 at every launch and between passes. A launch therefore loads a copy one column round (position 0 takes column 31), and a pass turns an array 256 times, which brings it back to that phase. Between passes column k of every array sits at position (k + 1) mod 32, and the mean tracker writes its samples there. The arrays' clock gate is open from the launch to cycle 264 of the pass, past the last turn in cycle 256.

A core reset in the middle of a pass leaves the arrays out of phase. The next launch reloads the product and target copies, and a sample array is always filled completely after a reset before a pass takes it, so no pass sees the old phase. Until the cycle after that launch, the broadcast registers, the row scalar operand and the lanes' own-row registers (``own_u_m``, ``own_u_x``) carry columns of the old phase. Nothing reads them then, because the lanes stream from cycle 3 of the pass and detect reads from cycle 5.

Pass timing
-----------

A pass is 256 streaming cycles, one entry per lane per cycle, followed by the turnaround. The reads of a pass start before s is known, since they do not depend on it, so only the write side waits for the turnaround. Each stage below closes at the slow corner with scan flops in.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 2
     - last entry times r'(j), accumulate, norm16 of v(i)
   * - 2
     - r'(i) m_u(i) 2^x_u(i) in each lane, sum of the four lane partials into e
   * - 5
     - to_F(e), max with tau, add, seed table, one Newton step, s
   * - 1
     - row scalars g(0) to g(3), registered directly in every lane
   * - 2
     - g(i) u(j) or u(i) g(j), alignment, subtraction from Q(i,j)
   * - 2
     - block scale, saturation, write register, SRAM write

The table counts every register on the chain, the lanes' copies of g included, so the turnaround is 14 cycles and a pixel takes 270 cycles, or 277,800 pixels/s. Rows 4 to 31 of g are formed by the g multiplier in pass control during the pass, ahead of their first use.

Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist over the core area less the macros' area. The six macros take 1,238,101 um2, so with C the cell area the core is 1,238,101 + C / 0.44 um2 at 44%, in an outline of 1.5:1 with the long sides north and south. The floorplan document gives the outline derived from the measured C, the macro rows, the channels, the placement regions, the pins and the power grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - Functional mode
     - Shift mode
   * - core
     - ``clk``
     - ``core_clk``
     - 13.333 ns
     - 40 ns
   * - register port
     - ``reg_clk``
     - ``reg_clk``
     - 50 ns, asynchronous
     - 40 ns

The modes are ``func`` and ``shift``. Each domain has its own reset synchronizer, and the core reset also reaches the register port through a synchronizer on ``reg_clk``, which clears the port's request, ``reg_ack`` and ``reg_rdata`` and the acknowledge synchronizer. The only other crossings are the register request and acknowledge, which are four-phase levels through two-flop synchronizers, and the request's address and data, which are held stable while the request level is up.

Clock gates stop each lane and the arrays between passes, the mean tracker between pixels, and the configuration registers between writes. Scan replaces every flop outside the SRAMs, in eight chains: chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``.

The clock tree may spend the 0.4 ns setup uncertainty that placement is closed against. The skew of each clock over all its sinks, the SRAM clock pins included, must therefore be at most 0.4 ns at the slow and the fast corner. The early and late derates of 5% part by 10% between branches that split at the root, so the insertion delay at the slow corner is held to 4.0 ns, where that spread equals the uncertainty. Each SRAM clock pin must arrive within 0.4 ns of the mean of the flops that capture its read data (or launch its address, where the port is only written) at the slow corner, and within 0.15 ns at the fast corner, because an SRAM clocked later than that would use up the 0.16 ns clock-to-output of the flops that drive its inputs. ``scripts/clock_skew.tcl`` measures these figures on the clock tree database. The port budgets count from the mean clock arrival at the registers, so every register at a data or scan port must arrive within 0.5 ns of that mean at every corner (3% of the period where that is wider, 1.2 ns in shift mode), and every register clock pin must see at most 150 ps of slew at the typical corner. The same script measures both.
