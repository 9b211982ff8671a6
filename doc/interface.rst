Interface
=========

Assisi-HTD takes pixels of 32 bands on an AXI4-Stream input, keeps the inverse background covariance of the stream, and sends one 64-bit result beat per pixel with an RX anomaly score and eight matched-filter scores. A register port on its own clock loads targets, thresholds and the forgetting exponent k. This document gives everything that is seen at the ports and registers, and every number format that the results depend on, so that a testbench and a reference model can be written from it alone.

Ports
-----

Every input is registered at the pin and every output comes from a register, except the asynchronous resets and ``res_tready``, which enables the result register directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 75 MHz (SDC name ``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register-port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``pix_tdata``
     - in
     - 32
     - clk
     - west
     - pixel beat: band 2b in bits 15:0 and band 2b+1 in bits 31:16 of beat b
   * - ``pix_tvalid``
     - in
     - 1
     - clk
     - west
     - beat valid
   * - ``pix_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a pixel, expected on beat 15
   * - ``pix_tready``
     - out
     - 1
     - clk
     - west
     - the FIFO accepts a beat
   * - ``res_tdata``
     - out
     - 64
     - clk
     - east
     - result beat, fields below
   * - ``res_tvalid``
     - out
     - 1
     - clk
     - east
     - result valid
   * - ``res_tready``
     - in
     - 1
     - clk
     - east
     - the receiver takes the beat
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid in the acknowledge cycle
   * - ``scan_en``
     - in
     - 1
     - clk, reg_clk
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - clk, reg_clk
     - south
     - scan chain inputs; chain 7 is on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - clk, reg_clk
     - south
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are held at 0.

Pixel input
-----------

A pixel is 16 beats. Beat b carries band 2b in ``pix_tdata[15:0]`` and band 2b+1 in ``pix_tdata[31:16]``, each an unsigned 16-bit count. ``pix_tlast`` must be high on beat 15 and low on beats 0 to 14. A beat is transferred in each cycle in which ``pix_tvalid`` and ``pix_tready`` are both high.

The FIFO holds 32 pixels. ``pix_tready`` comes from a register, so it looks one beat ahead. It is low during a core reset and when 32 complete pixels are waiting. With 31 waiting it is low in every other cycle while beat 15 of the pixel in progress is the next beat, until that beat is taken, so that a 33rd pixel can never start. A pixel that has started always has room, and at most 30 waiting pixels never hold it low. The FIFO counts beats and releases a pixel to the detector only when its beat 15 carries ``pix_tlast``. It handles framing errors as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
     - Drop count
   * - ``pix_tlast`` on beat 0 to 14
     - the partial pixel is discarded, and the next beat is beat 0 of a new pixel
     - +1
   * - beat 15 without ``pix_tlast``
     - the partial pixel is discarded, and beats are dropped up to and including the next beat with ``pix_tlast``
     - +1
   * - end of a core reset
     - beats are dropped up to and including the next beat with ``pix_tlast``
     - none

While beats are dropped, ``pix_tready`` stays high. A pixel that was dropped produces no result. The drop count is the register ``DROPS``, a 16-bit count that stops at 65,535.

Result output
-------------

Each pixel that is released by the FIFO while the detector runs produces exactly one result beat, in pixel order. ``res_tdata`` and ``res_tvalid`` are held until the beat is taken (``res_tvalid`` and ``res_tready`` high at a rising edge of ``clk``). The result register is loaded in the same edge that takes the previous beat, so a receiver that holds ``res_tready`` high takes one beat per pixel without gaps, and a receiver that lowers it stalls the detector between passes once the beat in flight and one more are waiting.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``rx_score``
     - RX score, unsigned with 4 fraction bits, stops at 65,535
   * - 16
     - ``rx_hit``
     - ``rx_score`` is greater than ``RX_THRESHOLD``
   * - 24:17
     - ``target_hit``
     - bit 17+q: target q is valid and its score is greater than ``TARGET_THRESHOLD[q]``
   * - 27:25
     - ``best_target``
     - the valid target with the highest score, the lowest index on a tie, 0 when none is valid
   * - 28
     - ``settled``
     - the weight W of the estimate has reached 2^(k-1), see Scores; while it is 0 every hit bit is 0
   * - 29
     - ``fault``
     - the estimate fault flag was set by the pass that took this pixel or by an earlier pass since the start (see Estimate fault), so the estimate must be restarted
   * - 31:30
     -
     - zero
   * - 47:32
     - ``best_score``
     - score of ``best_target``, 0 when no target is valid
   * - 63:48
     - ``pixel_count``
     - bits 15:0 of the result's sequence number, 0 for the first result after a start

Register port
-------------

The register port is synchronous to ``reg_clk``. The host raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds all four until the end of the cycle in which ``reg_ack`` is high. The block raises ``reg_ack`` for exactly one cycle per request, with ``reg_rdata`` valid in that cycle. ``reg_req`` is not sampled at the edge that ends an acknowledge cycle, so a host can keep ``reg_req`` high and change the fields in the cycle after ``reg_ack`` to start the next transfer. ``reg_rdata`` is zero outside acknowledge cycles and after writes.

The registers live in the core domain, so every transfer crosses twice, as a four-phase request and acknowledge. A transfer to a register takes 4 to 8 ``reg_clk`` cycles. A ``MATRIX_DATA`` read takes 6 ``clk`` cycles more for its bank read, and while a pass is in progress it can wait for the end of the pass, up to 290 ``clk`` cycles (about 80 ``reg_clk`` cycles). A transfer to the target RAM can wait up to 32 more ``clk`` cycles while the detector reads a target on the same RAM port.

Addresses are 32-bit word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: 1 runs the detector
   * - 0x001
     - ``K``
     - RW
     - 6
     - bits 3:0, the forgetting exponent k. A value below 6 is stored as 6 and a value above 12 as 12
   * - 0x002
     - ``RX_THRESHOLD``
     - RW
     - 0xFFFF
     - bits 15:0, in the format of ``rx_score``
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - bit 0 running (1 from a start until the detector is idle after ``RUN`` is cleared), bit 1 ``BUSY`` (a pass is in progress or a pixel is held; the last result beat follows, see Passes), bit 2 ``FAULT`` (it rises at the end of the pass that sets it, one beat ahead of the first result beat with the ``fault`` bit), bits 13:8 the number of complete pixels in the FIFO, bits 23:16 ``TARGET_VALID``
   * - 0x004
     - ``DROPS``
     - RO
     - 0
     - bits 15:0, pixels dropped by the FIFO
   * - 0x005
     - ``RESULTS``
     - RO
     - 0
     - bits 31:0, result beats produced since the last start
   * - 0x006
     - ``MATRIX_INDEX``
     - RW
     - 0
     - bits 9:0, entry 32i + j of the stored matrix for ``MATRIX_DATA``
   * - 0x007
     - ``MATRIX_DATA``
     - RO
     -
     - the stored entry Q(i,j) selected by ``MATRIX_INDEX``, a signed 32-bit word
   * - 0x008 + q
     - ``TARGET_THRESHOLD[q]``
     - RW
     - 0xFFFF
     - bits 15:0, in the format of the scores
   * - 0x010
     - ``DITHER``
     - RW
     - 0
     - bits 2:0, the dither amplitude a: each sample gets +2^a or -2^a
   * - 0x100 + 32q + b
     - ``TARGET[q][b]``
     - RW
     -
     - band b of target q in bits 15:0, signed; bits 31:16 are stored and read back but not used

Other addresses read as zero and ignore writes, and are acknowledged. Bits that a register's row does not list read as zero and ignore writes. The target RAM is not reset, so a target must be written before its scores mean anything. A target is the expected difference between the target's spectrum and the background, in counts, as formed by the host.

Control
~~~~~~~

Writing ``RUN`` from 0 to 1 starts the detector from its initial state: the stored matrix is set to 2^29 I in one initialization pass, the means are cleared, every target is marked invalid, and ``RESULTS`` and ``pixel_count`` restart at 0. Pixels that are waiting in the FIFO are kept and processed after the start.

Writing ``RUN`` to 0 stops the mean tracker from starting new pixels. The detector completes the pass in progress, runs update passes while a pixel's samples are ready, then a drain pass for the pixel it holds, and then stays idle. So every pixel that the mean tracker has taken from the FIFO produces a result. While ``RUN`` is 0 the FIFO keeps accepting pixels until it is full, and those pixels are processed after the next start.

A ``MATRIX_DATA`` read while a pass is in progress waits for the end of the pass. With the detector stopped and idle it reads the matrix at once. The matrix is not reset, so it is meaningful only after a start.

Order of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - target RAM write and a target buffer load on port 0
     - the load goes first, and the write waits for it, at most 32 ``clk`` cycles
   * - target RAM write and a correlation read of the same word on port 1
     - the order is free: the correlation may use the old or the new word, and the target is marked invalid either way
   * - target write during the pass that reseeds that target
     - the reseed uses the words in the target buffer, and the target stays invalid until a reseed whose buffer load began after its last write
   * - ``K``, ``RX_THRESHOLD`` or ``TARGET_THRESHOLD`` written while pixels flow
     - each pass and each pixel of the mean tracker reads k at its start, and each hit test reads its threshold when it is made. A pass, pixel or test that begins after ``reg_ack`` uses the new value. For one in progress during the transfer the order is free
   * - ``RUN`` cleared in mid-pass
     - the pass completes, the pixels already taken by the mean tracker are updated and drained, then the detector is idle
   * - ``RUN`` set in mid-pass of a stop
     - the stop completes first, then the start begins with its initialization pass, also when ``RUN`` is cleared again before the stop ends
   * - core reset during a register transfer
     - ``reg_ack`` is held until the core is out of reset, and the access is then made. A configuration write that was made before the reset is cleared by it. Target words are in the SRAM and survive
   * - register-port reset during a transfer
     - the transfer is abandoned without an acknowledge. The core abandons a request whose level falls before the access is made, and the register side samples no new request until the core's acknowledge level has fallen. Whether a write that was in flight took effect is free

Resets
------

Each clock domain has an active-low reset that is asserted asynchronously and released through a two-stage synchronizer in its own domain. Under ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Ports during reset
     - First cycle after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the FIFO pointers and drop state, the mean tracker, pass control, detect, configuration registers (``RUN`` 0, k 6, thresholds 0xFFFF, ``DITHER`` 0), ``DROPS``, ``RESULTS``, target valid flags, ``FAULT``, the core side of the register crossing and the register port's request, ``reg_ack`` and ``reg_rdata``
     - ``pix_tready`` 0, ``res_tvalid`` 0, ``reg_ack`` 0, ``reg_rdata`` 0
     - the reset is released into the core two ``clk`` edges after ``rst_n`` rises. ``pix_tready`` rises at the next edge, and the FIFO drops beats up to the next ``pix_tlast``. The register port takes a held request again from the third ``reg_clk`` edge after the core's release
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register-port side of the crossing only; configuration, targets and the detector are unchanged
     - ``reg_ack`` 0, ``reg_rdata`` 0
     - a request is sampled from the third ``reg_clk`` edge after ``reg_rst_n`` rises, once the core's acknowledge level has fallen
   * - both
     - both lengths
     - both sets
     - as above
     - as above

The SRAM contents survive both resets. A reset shorter than the minimum still clears every register it reaches, because the assertion is asynchronous; the minimum covers the two synchronizer stages and the handshake flops of the crossing, which need their own clock to settle.

Number formats
--------------

Every result is defined bit for bit by the integer operations below. ``round`` is round half up, ``floor(v / 2^n)`` is an arithmetic shift right, and ``sat_n`` clamps to the signed n-bit range. ``bitlen(a)`` is the number of bits of a non-negative integer a (0 for 0).

Means and samples
~~~~~~~~~~~~~~~~~

Each band b has a mean m(b), an unsigned 30-bit number with 14 fraction bits. For the pixel x (unsigned 16-bit bands), the mean tracker forms

.. code-block:: text

   diff(b)  = x(b) * 2^14 - m(b)
   r(b)     = sat_16( floor((diff(b) + 2^13) / 2^14) + dither(b) * 2^a )
   m'(b)    = m(b) + floor(diff(b) / 2^k)

The first pixel after a start sets m(b) = x(b) * 2^14 before r is formed, so its diff is zero. k and the dither amplitude a are read at the start of each pixel. The dither is +1 or -1 from a 32-bit Galois LFSR, set to 0x00000001 at each start and stepped before each pair of bands: for beat w, ``L = (L >> 1) ^ (L[0] ? 0x80200003 : 0)``, then dither(2w) is +1 if L[0] is 1 and -1 if not, and dither(2w+1) is the same of L[1]. The dither keeps a minimum variance of 2^2a in every band, so a dead or clipped band cannot drive its inverse-covariance entries up without bound. It also acts as diagonal loading, which bounds the spread of the background's eigenvalues that the 16-bit u and g must resolve (see Limits of the formats).

Stored matrix
~~~~~~~~~~~~~

The matrix Q is 32 x 32 signed 32-bit words, stored exactly symmetric. It equals the true inverse covariance P times a positive scalar mu that pass control keeps as two floating values, tau = lambda mu and nu = 1 / mu. The forgetting by lambda = 1 - 2^-k is therefore applied to tau and nu, and the lanes only subtract the rank-one term. A start sets Q = 2^29 I with mu = 2^45, so the estimate starts from P = 2^-16 I, a prior that decays by lambda every pass: tau = mul(LAM[k], (2^23, 22)) and nu = (2^23, -68).

Vector elements
~~~~~~~~~~~~~~~

The product u and the row scalars g are stored per element as a signed 16-bit mantissa with its own exponent, written (m, x) for the value m 2^x. ``norm16(v)`` of a signed integer v gives

.. code-block:: text

   n = max(0, bitlen(|v|) - 15)
   m = min(32767, floor((v + 2^(n-1)) / 2^n))     (m = v when n = 0)
   x = n

so that every nonzero m has 15 significant bits and exact values below 2^15 are kept.

Scalar floats
~~~~~~~~~~~~~

Pass control and detect hold their scalars as F = (m, x), m an unsigned 24-bit mantissa that is 0 or has bit 23 set, and x a signed 10-bit exponent, for the value m 2^x. Zero is (0, 0). Every operation truncates.

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - ``to_F(n)``, n >= 0 an integer
     - zero for n = 0; else b = bitlen(n), and (n >> (b - 24), b - 24) for b >= 24, (n << (24 - b), b - 24) for b < 24
   * - ``mul(a, c)``
     - p = a.m c.m; (p >> 24, a.x + c.x + 24) if p >= 2^47, else (p >> 23, a.x + c.x + 23); zero if either is zero
   * - ``add(a, c)``
     - the other operand if one is zero; else with a.x >= c.x: t = a.m + (c.m >> min(24, a.x - c.x)); (t >> 1, a.x + 1) if t >= 2^24, else (t, a.x)
   * - ``sub0(a, c)``
     - zero if c >= a; a if c is zero; else t = a.m - (c.m >> min(24, a.x - c.x)), shifted left until bit 23 is set, with x lowered by the same count
   * - ``max(a, c)``, ``a >= c``
     - by value: a larger exponent wins, then a larger mantissa; zero is the least
   * - ``scale(a, n)``
     - (a.m, a.x + n), zero stays zero
   * - ``recip(a)``, a > 0
     - i = a.m[22:15], y0 = floor(2^26 / (513 + 2i)), h = 2^41 - a.m y0, y1 = floor(y0 h / 2^33); (y1, -47 - a.x) if y1 >= 2^23, else (2 y1, -48 - a.x)
   * - ``score(a)``
     - floor(a.m 2^a.x), stopping at 65,535
   * - ``LAM[k]``
     - (2^24 - 2^(24-k), -24), the value of lambda
   * - ``LINV[k]``
     - (floor(2^(23+k) / (2^k - 1)), -23), the value of 1 / lambda
   * - ``ONE``
     - (2^23, -23)

Passes
------

The detector works in passes, each of which streams the matrix once. A pass n that updates with pixel n reads Q, forms and writes the new matrix, and from the entries just written accumulates the product vector of pixel n+1. The result of pixel n+1 is formed at the end of that pass and during the next, and its beat appears 26 ``clk`` cycles after the next pass ends, or later while the output stalls. There are four kinds of pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Runs when
     - Update with
     - Accumulates for
   * - initialization
     - after a start
     - writes 2^29 I
     - nothing
   * - prime
     - a pixel is ready and none is held
     - nothing (s = 0)
     - the ready pixel, which is then held
   * - update
     - a pixel is held and the next is ready
     - the held pixel
     - the next pixel, which is then held
   * - drain
     - a pixel is held, none is ready, and the detector is stopping or no pixel has been ready for 512 cycles
     - the held pixel
     - nothing (r' = 0)

Each pass but the initialization pass applies the block scale step sh that the previous pass chose. In a stream the detector runs update passes back to back, 256 cycles each plus a turnaround of at most 14 cycles.

Update of the matrix
~~~~~~~~~~~~~~~~~~~~

A pass that updates with a held pixel uses its vector u = norm16 of each element of v = Q r (accumulated in the previous pass), its e, and the scalar s below. The row scalars are

.. code-block:: text

   g(i) = (m_g, x_s + x_u(i) + n)  where (m_g, n) = norm16(s.m * m_u(i)), x_s = s.x

and for every entry (i, j)

.. code-block:: text

   (a, b) = (g(i), u(j))  for j >= i
   (a, b) = (u(i), g(j))  for j <  i
   X      = clamp(a.x + b.x, -32, 4)
   T      = a.m b.m 2^X                       for X >= 0
            floor((a.m b.m + 2^(-X-1)) / 2^-X) for X <  0
   y      = Q(i,j) - T
   z      = y 2^sh for sh >= 0,  floor((y + 1) / 2) for sh = -1
   Q'(i,j) = sat_32(z)

Entries above and below the diagonal receive the same rounded term, so Q stays exactly symmetric. A prime pass has s = 0, so it writes Q 2^sh. The initialization pass writes 2^29 on the diagonal and 0 elsewhere.

Block scale
~~~~~~~~~~~

Each pass records M, the largest |Q'(i,j)| that it writes. The next pass applies

.. code-block:: text

   sh = -1                              if M >= 2^30
   sh = 0                               if M = 0
   sh = min(7, 29 - (bitlen(M) - 1))    otherwise

so that the largest entry lies between 2^29 and 2^30 after at most a few passes.

Products, RX and the reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a prime or update pass the lanes accumulate, for each row i, the exact integer v(i) = sum over j of Q'(i,j) r'(j), where r' are the next pixel's samples, and form u'(i) = norm16(v(i)). Then

.. code-block:: text

   e  = max(0, sum over i of r'(i) m_u'(i) 2^x_u'(i))      exact
   ef = to_F(e)
   den = add(max(tau, scale(ef, -10)), ef)   with tau after this pass's own update below
   s   = recip(den)

The term max(tau, e / 1024) caps the weight of an extreme pixel, so that P'(i,i) keeps at least 1/1025 of P(i,i) and stays clear of the 16-bit rounding error. At the end of each prime, update or drain pass, with k and sh of that pass,

.. code-block:: text

   skip = scale(ef, 16) < tau            (e of the pixel updated in this pass)
   tau' = scale(skip ? tau : mul(tau, LAM[k]), sh)
   nu'  = scale(skip ? nu  : mul(nu, LINV[k]), -sh)
   W'   = skip ? add(W, ONE) : add(mul(W, LAM[k]), ONE)

W is the weight of the pixels in the estimate, about 2^k in a long stream, and a start sets it to zero. A prime pass counts as skip for tau and nu and leaves W unchanged. Skipping the forgetting for a pixel whose d = e nu lies below lambda 2^-16 stops Q from growing under a constant background.

Scores and hit tests
~~~~~~~~~~~~~~~~~~~~

For the pixel whose u' was formed in pass n, with tau, nu and W after pass n:

.. code-block:: text

   rx_score = score(scale(mul(mul(ef, nu), W), 4))
   c(q)     = sum over i of t_q(i) m_u'(i) 2^x_u'(i)          exact, t_q(i) signed 16-bit
   cf(q)    = to_F(|c(q)|),   c2(q) = mul(cf(q), cf(q))
   mf(q)    = 0 if D(q) is zero or c(q) <= 0,
              else score(scale(mul(mul(mul(c2(q), nu), W), recip(D(q))), 4))
   settled  = W >= 2^(k-1),  that is W nonzero and W.x + 23 >= k - 1

Here k is the value of the pass that formed u', and D(q) is the denominator before the update that uses this pixel. Multiplying by W makes the scores independent of k and of the time since a start. A background pixel of 32 bands scores about 32 in ``rx_score`` (512 codes) and about 1 in a target score (16 codes). A target scores only when the correlation is positive, so a pixel darker than the background along the target does not hit. While ``settled`` is 0, every hit bit is 0.

Denominators
~~~~~~~~~~~~

Each target has D(q) = t_q^T Q t_q, a scalar float. In the pass that updates with a pixel (update or drain), after that pixel's scores are formed,

.. code-block:: text

   D(q) = scale(sub0(D(q), mul(s, c2(q))), sh)

The same pass reseeds the target q* = (number of update and drain passes since the start, counted from 0) mod 8 from the entries it writes:

.. code-block:: text

   w(i)  = sum over j of Q'(i,j) t_q*(j)       exact, from the full 32-bit entries
   D(q*) = to_F(max(0, sum over i of t_q*(i) w(i)))   exact

which replaces the recursion's value. Prime passes scale every D(q) by 2^sh and reseed nothing. The words of t_q* come from the target buffer, which was loaded on the target RAM's port 0 during the previous pass.

Target validity
~~~~~~~~~~~~~~~

A start and a core reset mark every target invalid. A register write to any word of target q marks it invalid. A reseed of q marks it valid only if the buffer load that fed it began after the last write to q. An invalid target has no hit and is not a candidate for ``best_target``. ``STATUS`` shows the valid flags.

Estimate fault
~~~~~~~~~~~~~~

``FAULT`` is set when a pass shows that Q is no longer positive definite. Each of the following sets it in any pass but the initialization pass:

- a diagonal entry Q'(i,i) written as zero or less,
- a sum of all 1,024 entries written in the pass (the quadratic form of the all-ones vector) of zero or less,
- in a prime or update pass, a negative e sum of the next pixel before it is clamped to zero.

A positive definite Q can give neither of the first two. A negative e sum needs r'^T Q' r' to lie below the rounding of u', which is at most about 2^-14 of the product of the lengths of r' and Q' r', so it also shows that the estimate has lost the direction of that pixel. ``FAULT`` stays set until the next start or core reset, and every result formed after the pass that set it has its ``fault`` bit set, the result of the pixel with the negative e sum included. The host restarts the estimate by clearing and setting ``RUN``.

Limits of the formats
~~~~~~~~~~~~~~~~~~~~~

The row scalar and the product are rounded to 16 bits, as the requirements ask, so an update resolves the matrix to about 2^-15 of its largest eigenvalue. A background whose band covariance has eigenvalues spread by more than about 2^13, or a sudden change of the whole scene, can push the smallest directions below that resolution, and Q can then become indefinite. The scores and scalar exponents after a fault have no meaning until the next start.

``FAULT`` sees an indefinite Q only along the vectors that it tests, which are the unit vectors, the all-ones vector and each pixel's r'. A brightness step by the same count in every band (a change of offset) leaves Q indefinite along the all-ones vector, and the entry sum sets ``FAULT`` at most 23 passes after the loss in the model's runs and at least 20 passes before an RX score is off by half. A brightness step by the same factor in every band (a change of illumination) leaves Q indefinite along the background's mean spectrum, which none of the tests follows. After such a step, ``FAULT`` can come more than 100 passes after the loss or not at all, and the RX scores of a run that never sets it can be off by up to about 20%.

The dither adds 2^2a to every eigenvalue, so a dither amplitude near the sensor's noise level keeps the spread within the limit at a small cost in sensitivity. With 4 counts of noise, an amplitude of 4 keeps Q positive definite through either kind of step of 15% or 3,000 counts. The prior of 2^-16 I protects the first passes after a start in the same way.

Throughput
----------

In a stream with ``res_tready`` high, a pixel takes 256 + 14 = 270 ``clk`` cycles, 277,800 pixels/s at 75 MHz, against the 256,000 pixels/s of a 1,024-pixel swath at 250 lines/s.
