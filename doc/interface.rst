Whakatane-LDL interface specification
=====================================

``whakatane_ldl`` solves one KKT system for each Newton step of an interior-point
controller. The host configures the sparsity pattern, the elimination schedule and the
constant matrix entries once. For every step it then sends the barrier weights and the
right-hand side. The block assembles the symmetric quasi-definite matrix A, factors it as
L D L^T in FP32 with the right-hand side folded in as an extra row, solves A x = b and
returns x with a pivot report. The order n is at most 256, and a column of L has its
nonzero entries at most 14 rows below the diagonal.

The host talks to the block through two 64-bit AXI4-Stream ports on ``fabric_clk``. All
arithmetic runs on ``core_clk``. The rules in Arithmetic fix every output bit, so results do
not depend on timing, back-pressure, the clock ratio or the lane count.

The build parameter ``LANES`` (default 4, legal 4 to 9) sets the number of update lanes. It
changes speed and area only. A configuration packet must carry the value it was built for.

Ports
-----

+------------------------+-----+-------+--------+----------------------------------------------+
| Port                   | Dir | Width | Clock  | Description                                  |
+========================+=====+=======+========+==============================================+
| ``core_clk``           | in  | 1     |        | Core clock, 140 MHz (7.14 ns) at most        |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``fabric_clk``         | in  | 1     |        | Stream clock, 100 MHz at most, asynchronous  |
|                        |     |       |        | to ``core_clk``                              |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``core_rst_n``         | in  | 1     | async  | Core reset, active low                       |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``fabric_rst_n``       | in  | 1     | async  | Link reset, active low                       |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``s_axis_tdata``       | in  | 64    | fabric | Input beat                                   |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``s_axis_tkeep``       | in  | 8     | fabric | Must be 8'hFF on every beat                  |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``s_axis_tlast``       | in  | 1     | fabric | Last beat of a packet                        |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``s_axis_tvalid``      | in  | 1     | fabric | Host offers a beat                           |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``s_axis_tready``      | out | 1     | fabric | Block takes the beat (registered)            |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``m_axis_tdata``       | out | 64    | fabric | Output beat (registered)                     |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``m_axis_tkeep``       | out | 8     | fabric | 8'hFF whenever ``m_axis_tvalid`` is 1        |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``m_axis_tlast``       | out | 1     | fabric | Last beat of a reply (registered)            |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``m_axis_tvalid``      | out | 1     | fabric | Block offers a beat (registered)             |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``m_axis_tready``      | in  | 1     | fabric | Host takes the beat                          |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``status_busy``        | out | 1     | core   | A packet is being processed                  |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``status_configured``  | out | 1     | core   | A valid configuration is loaded              |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``status_error``       | out | 4     | core   | Code of the last reply                       |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``status_step_done``   | out | 1     | core   | A RESULT is waiting, no packet taken since   |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``scan_en``            | in  | 1     |        | Scan shift enable, 0 in functional use       |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``scan_mode``          | in  | 1     |        | Test mode, 0 in functional use               |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``scan_in``            | in  | 16    |        | Scan chain inputs                            |
+------------------------+-----+-------+--------+----------------------------------------------+
| ``scan_out``           | out | 16    |        | Scan chain outputs, 0 until the chains are   |
|                        |     |       |        | stitched in layout                           |
+------------------------+-----+-------+--------+----------------------------------------------+

Both streams follow the AXI4-Stream handshake. A beat moves at a rising ``fabric_clk`` edge
at which tvalid and tready are both 1. Every output is driven by a register with a reset, so
no output is unknown after reset. ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast``
carry meaning only while ``m_axis_tvalid`` is 1.

Port timing is budgeted from the mean clock arrival at the port registers. There are no
``core_clk`` inputs apart from the reset.

+----------------------------+-------+------------------------+-------------+--------------+
| Ports                      | Mode  | Clock                  | Input delay | Output delay |
+============================+=======+========================+=============+==============+
| ``s_axis_*``, ``m_axis_*`` | func  | ``fabric_clk``, 10 ns  | 4.5 ns      | 5.0 ns       |
+----------------------------+-------+------------------------+-------------+--------------+
| ``status_*``               | func  | ``core_clk``, 7.14 ns  |             | 3.5 ns       |
+----------------------------+-------+------------------------+-------------+--------------+
| all                        | shift | both at 40 ns          | 10 ns       | 10 ns        |
+----------------------------+-------+------------------------+-------------+--------------+

Clocks
------

The two clocks have no frequency or phase relation. The figures in cycles given below
(reset timing and step_cycles) hold at the maximum frequencies of the port table.
``fabric_clk`` may stop at any time outside a fabric reset, and ``core_clk`` while
``status_busy`` is 0. ``core_clk`` must run during a fabric reset and during a core reset.

Release 3.0 is the 140 MHz speed grade of the block. Releases 2.0 and earlier run
``core_clk`` at 127.5 MHz (7.84 ns) at most, with the same ports, function and cycle counts.
At four lanes the reference problem's step takes 9,185 ``core_clk`` cycles, which is 65.6 us at
140 MHz and 72.0 us at 127.5 MHz.

Operation
---------

The host sends one CONFIG packet and receives CONFIG_OK. From then on, each Newton step is a
STEP packet answered by a RESULT packet. The block takes one packet at a time. Every input
packet gets exactly one reply, in order, except packets cut by a core reset (see Resets).

Packets
-------

A beat is 64 bits with little-endian fields. FP32 values go two to a beat, the first in
bits [31:0] and the second in [63:32]. Every packet starts with header beat 0.

+----------+---------+----------------------------------------------------------+
| Bits     | Field   | Meaning                                                  |
+==========+=========+==========================================================+
| [7:0]    | type    | Packet type                                              |
+----------+---------+----------------------------------------------------------+
| [15:8]   | lanes   | ``LANES`` of the build in a CONFIG, 0 in every other     |
|          |         | packet                                                   |
+----------+---------+----------------------------------------------------------+
| [31:16]  | length  | Number of beats that follow header beat 0. ``tlast`` is  |
|          |         | on the last of them, or on header beat 0 when length is  |
|          |         | 0.                                                       |
+----------+---------+----------------------------------------------------------+
| [63:32]  |         | Specific to the type                                     |
+----------+---------+----------------------------------------------------------+

+-------+------------+-----------+------------------------------+------------------------+
| Type  | Name       | Direction | [63:32] of header beat 0     | length                 |
+=======+============+===========+==============================+========================+
| 0x01  | CONFIG     | in        | [47:32] order n, [63:48]     | 1 + S + ceil(I/8) +    |
|       |            |           | schedule words S             | ceil(C/2) + 2          |
+-------+------------+-----------+------------------------------+------------------------+
| 0x02  | STEP       | in        | 0                            | ceil((P + n)/2)        |
+-------+------------+-----------+------------------------------+------------------------+
| 0x82  | CONFIG_OK  | out       | [47:32] n, [63:48] 0         | 0                      |
+-------+------------+-----------+------------------------------+------------------------+
| 0x81  | RESULT     | out       | [47:32] n, [63:48] 0         | ceil(n/2) + 2          |
+-------+------------+-----------+------------------------------+------------------------+
| 0x80  | ERROR      | out       | [35:32] error code, [63:36]  | 0                      |
|       |            |           | 0                            |                        |
+-------+------------+-----------+------------------------------+------------------------+

Configuration
~~~~~~~~~~~~~

After header beat 0 a CONFIG carries these sections in this order.

+-----------------+------------+----------------------------------------------------+
| Section         | Beats      | Contents                                           |
+=================+============+====================================================+
| Header beat 1   | 1          | Counts C, I and F                                  |
+-----------------+------------+----------------------------------------------------+
| Schedule        | S          | One schedule word a beat, column 0 first           |
+-----------------+------------+----------------------------------------------------+
| Row indices     | ceil(I/8)  | Row index j in byte j mod 8 of beat j div 8 of the |
|                 |            | section, bits [8b+7:8b] for byte b                 |
+-----------------+------------+----------------------------------------------------+
| Constants       | ceil(C/2)  | Constant value j in half j mod 2 of beat j div 2   |
|                 |            | of the section                                     |
+-----------------+------------+----------------------------------------------------+
| Regularization  | 2          | reg_p (low half) and reg_d (high half), then tau   |
|                 |            | (low) and delta (high)                             |
+-----------------+------------+----------------------------------------------------+

Header beat 1 holds the counts.

+----------+--------+----------------------------------------------------------+
| Bits     | Field  | Meaning                                                  |
+==========+========+==========================================================+
| [15:0]   | C      | Number of constants                                      |
+----------+--------+----------------------------------------------------------+
| [31:16]  | I      | Number of row indices, equal to C                        |
+----------+--------+----------------------------------------------------------+
| [47:32]  | F      | Number of stored factor entries, the sum over all        |
|          |        | columns of 2 + popcount(mask(m))                         |
+----------+--------+----------------------------------------------------------+
| [63:48]  |        | 0                                                        |
+----------+--------+----------------------------------------------------------+

Every column m has one schedule word, sent in column order. P is the number of primal
columns.

+----------+--------+----------------------------------------------------------+
| Bits     | Field  | Meaning                                                  |
+==========+========+==========================================================+
| [0]      | type   | 0 primal, 1 dual                                         |
+----------+--------+----------------------------------------------------------+
| [14:1]   | mask   | Word bit s set means row m + s is in the structure of    |
|          |        | column m (s = 1 to 14)                                   |
+----------+--------+----------------------------------------------------------+
| [15]     |        | 0                                                        |
+----------+--------+----------------------------------------------------------+
| [26:16]  | first  | Index of the first constant owned by column m            |
+----------+--------+----------------------------------------------------------+
| [31:27]  |        | 0                                                        |
+----------+--------+----------------------------------------------------------+
| [36:32]  | count  | Number of constants owned by column m, 0 to 15           |
+----------+--------+----------------------------------------------------------+
| [63:37]  |        | 0                                                        |
+----------+--------+----------------------------------------------------------+

Constant j (counted from 0 in the order sent) has row index index[j], an absolute row from 0
to 255, and value const[j]. Column m owns constants first to first + count - 1. A constant
of column m with row index i is placed at entry (i, m) if i - m is 0 to 14 and is ignored
otherwise. When two constants of a column name the same entry, the later one (higher j)
counts. Constants include the diagonal C(m,m). Zero entries need no constant, since an
entry without one is +0.

Step
~~~~

The payload is one FP32 sequence, two values a beat: w(m) for each primal column m in
ascending order, then b(0) to b(n-1). These values serve this step only. The step runs on
the configuration in force when its header is taken.

Replies
~~~~~~~

CONFIG_OK and ERROR are single beats with tlast. A RESULT carries x(0) to x(n-1) in
ceil(n/2) beats, followed by report beat A and report beat B. When n is odd the high half of
the last x beat is 0.

Report beat A:

+----------+----------------------+
| Bits     | Field                |
+==========+======================+
| [8:0]    | replaced_primal      |
+----------+----------------------+
| [24:16]  | replaced_dual        |
+----------+----------------------+
| [40:32]  | positive             |
+----------+----------------------+
| [56:48]  | negative             |
+----------+----------------------+
| others   | 0                    |
+----------+----------------------+

Report beat B:

+----------+----------------------+
| Bits     | Field                |
+==========+======================+
| [31:0]   | min_pivot            |
+----------+----------------------+
| [39:32]  | min_column           |
+----------+----------------------+
| [48]     | nonfinite            |
+----------+----------------------+
| [49]     | nonfinite_assembly   |
+----------+----------------------+
| [50]     | nonfinite_factor     |
+----------+----------------------+
| [51]     | nonfinite_solve      |
+----------+----------------------+
| others   | 0                    |
+----------+----------------------+

Bits [51:49] hold from release 1.1. Release 1.0 returns them as 0.

Reserved and padding fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~

+----------------------------------------------------+------------------------------+
| Field                                              | Rule                         |
+====================================================+==============================+
| lanes field and [63:32] of a STEP header           | Ignored                      |
+----------------------------------------------------+------------------------------+
| [63:48] of CONFIG header beat 1                    | Must be 0, else code 3       |
+----------------------------------------------------+------------------------------+
| Schedule word bits [15], [31:27], [63:37]          | Must be 0, else code 3       |
+----------------------------------------------------+------------------------------+
| Schedule word count above 15                       | Code 3                       |
+----------------------------------------------------+------------------------------+
| Mask bit s of column m with m + s >= n             | Must be 0, else code 3       |
+----------------------------------------------------+------------------------------+
| Column with count > 0 and first + count > C        | Code 3                       |
+----------------------------------------------------+------------------------------+
| Unused bytes of the last row-index beat            | Ignored                      |
+----------------------------------------------------+------------------------------+
| High half of the last constant beat when C is odd  | Ignored                      |
+----------------------------------------------------+------------------------------+
| High half of the last STEP beat when P + n is odd  | Ignored                      |
+----------------------------------------------------+------------------------------+
| Unused bits of every output beat                   | Always 0                     |
+----------------------------------------------------+------------------------------+

Arithmetic
----------

FP32 rules
~~~~~~~~~~

Every floating-point operation of the block is IEEE 754 binary32 with the rules below. The
lanes, the pivot unit and the assembly adder use them alike.

* A subnormal operand is read as a zero of the same sign.
* ``fma(a, b, c)`` forms a*b + c exactly and rounds it once to a 24-bit significand, to
  nearest even, with unbounded exponent. A rounded magnitude below 2^-126 gives a zero with
  the sign of the rounded value. A rounded magnitude above the largest finite value gives an
  infinity of that sign.
* An exact zero result takes the sign of its terms when a*b and c are zeros of the same
  sign, and is +0 otherwise (zeros of opposite signs, or nonzero terms that cancel).
* A NaN operand, inf * 0 or inf + (-inf) gives the canonical NaN 0x7FC00000. Infinities
  otherwise follow IEEE 754.
* ``fmul(a, b)`` is ``fma(a, b, -0.0)``, which keeps the sign of a zero product.
  ``fadd(a, b)`` is ``fma(a, 1.0, b)``.
* ``recip(d)`` is 1/d correctly rounded to nearest even, with the same flushing on input and
  output. recip(+-inf) is +-0, recip(+-0) is +-inf and recip(NaN) is the canonical NaN.
* Negation flips the sign bit and nothing else.
* A value is non-finite when its exponent field is 255.

Entries are named (i, m) with i >= m. Row n is the right-hand-side row. R(k) is the set of
rows k + s for which bit s-1 of mask(k) is set.

Assembly
~~~~~~~~

For every column m, at the start of each step:

::

    C(i,m)  = constant placed at (i,m), or +0 if none
    A(m,m)  = fadd(fadd(C(m,m), w(m)), reg_p)      primal column
    A(m,m)  = fadd(C(m,m), -reg_d)                 dual column
    A(i,m)  = C(i,m)                               i = m+1 .. m+14, i < n (copied, no rounding)
    A(n,m)  = b(m)

Factorization with forward solve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accumulator acc(i,m) starts at A(i,m) for every i in m .. m+14 with i < n, and for i = n.
The columns are then eliminated in order.

::

    for k = 0 .. n-1
        d = acc(k,k)
        keep d if d > tau (primal) or d < -tau (dual), ordered compares
        d' = d if kept, else +delta (primal) or -delta (dual)
        r(k) = recip(d')
        W(i,k) = acc(i,k)                  for i in R(k) and i = n
        L(i,k) = fmul(W(i,k), r(k))        for i in R(k)
        y(k)   = fmul(W(n,k), r(k))
        for m in R(k), ascending
            S = fmul(W(m,k), r(k))
            for i in R(k) and i = n, with i >= m, ascending, n last
                acc(i,m) = fma(-S, W(i,k), acc(i,m))

A NaN pivot fails both compares and is replaced. Every accumulator acc(i,m) receives its
updates in increasing k, one from each pivot k with m in R(k) and with i in R(k) or i = n, and nothing
else writes it. This order fixes every rounding. Updates of different accumulators may run in
any order, so the lane count does not change any result. A mask without its fill is accepted,
but x then does not solve A x = b.
An update that lands on a row outside R(m) is still made and counts for the non-finite flag,
but its value is never used.

Back substitution
~~~~~~~~~~~~~~~~~

::

    xa(k) = y(k)                          for every k
    for i = n-1 down to 0
        x(i) = xa(i)
        for every k with i-14 <= k < i, k >= 0, and bit i-k-1 of mask(k) set
            xa(k) = fma(-L(i,k), x(i), xa(k))

Each xa(k) receives its updates in decreasing i. The order across k is free. The RESULT
carries x(0) to x(n-1).

Pivot report
~~~~~~~~~~~~

+----------------------+--------+------------------------------------------------------+
| Field                | Width  | Value                                                |
+======================+========+======================================================+
| replaced_primal      | 9      | Number of primal pivots replaced                     |
+----------------------+--------+------------------------------------------------------+
| replaced_dual        | 9      | Number of dual pivots replaced                       |
+----------------------+--------+------------------------------------------------------+
| positive             | 9      | Number of columns with d' > 0                        |
+----------------------+--------+------------------------------------------------------+
| negative             | 9      | Number of columns with d' < 0. Every d' is positive  |
|                      |        | or negative, so positive + negative = n.             |
+----------------------+--------+------------------------------------------------------+
| min_pivot            | 32     | The smallest magnitude of d' (d' with its sign bit   |
|                      |        | cleared), lowest column on ties                      |
+----------------------+--------+------------------------------------------------------+
| min_column           | 8      | Column of min_pivot                                  |
+----------------------+--------+------------------------------------------------------+
| nonfinite            | 1      | 1 if any of these was non-finite during the step: an |
|                      |        | assembled A(i,m), a pivot d before replacement, an   |
|                      |        | r(k), or a value produced by fma or fmul in the      |
|                      |        | factorization or the back substitution (L, y, S,     |
|                      |        | accumulator and x-accumulator updates). Cleared at   |
|                      |        | the start of each step. From release 1.1 it equals   |
|                      |        | the OR of the three fields below.                    |
+----------------------+--------+------------------------------------------------------+
| nonfinite_assembly   | 1      | From release 1.1. 1 if an assembled A(i,m) was       |
|                      |        | non-finite during the step. Cleared at the start of  |
|                      |        | each step.                                           |
+----------------------+--------+------------------------------------------------------+
| nonfinite_factor     | 1      | From release 1.1. 1 if a pivot d before replacement, |
|                      |        | an r(k), or a value produced by fma or fmul in the   |
|                      |        | factorization with the forward solve (L, y, S and    |
|                      |        | accumulator updates) was non-finite during the step. |
|                      |        | Cleared at the start of each step.                   |
+----------------------+--------+------------------------------------------------------+
| nonfinite_solve      | 1      | From release 1.1. 1 if a value produced by fma in    |
|                      |        | the back substitution (x-accumulator updates) was    |
|                      |        | non-finite during the step. Cleared at the start of  |
|                      |        | each step.                                           |
+----------------------+--------+------------------------------------------------------+

Flow control
------------

Within a packet ``s_axis_tready`` may be 0 in any cycle, for as long as the core needs. After
the ``fabric_clk`` edge that takes a tlast beat, ``s_axis_tready`` is 0 and stays 0 until the
reply to that packet has been written completely into the output FIFO. A host that holds
``s_axis_tvalid`` high therefore has the first beat of its next packet taken only after the
previous reply is ready to leave. A rejected packet is read to its tlast like any other,
and its ERROR reply follows.

``m_axis_tvalid`` stays 1 with ``m_axis_tdata`` and ``m_axis_tlast`` stable until the beat is
taken. Only ``fabric_rst_n`` withdraws it. Replies may follow each other without a gap.

The output FIFO holds 16 beats and the output register one more. With the host reading nothing,
a RESULT of up to 17 beats (n up to 28) is written whole and 17 one-beat replies queue. A longer
RESULT is complete in the output FIFO only once the host has read its first beats, so the host
must read ``m_axis`` before it can send its next packet.

Step latency
~~~~~~~~~~~~

step_cycles is the number of rising ``core_clk`` edges after the ``fabric_clk`` edge that takes
header beat 0 of a STEP, up to and including the last ``core_clk`` edge at or before the
``fabric_clk`` edge that takes the tlast beat of its RESULT, with ``m_axis_tready`` held at 1.
For the reference problem (n = 240, P = 144, described in the design plan, section
Reference problem), step_cycles must not exceed 6,400 + 52,800/LANES.

Status outputs
--------------

The status outputs are registers on ``core_clk`` that are never clock-gated.

+------------------------+--------+------------------------------------------------------+
| Output                 | Reset  | Behaviour                                            |
+========================+========+======================================================+
| ``status_busy``        | 0      | 1 from the core cycle after the parser takes header  |
|                        |        | beat 0 of a packet until its reply has been written  |
|                        |        | into the output FIFO, and while the remainder of a   |
|                        |        | cut input packet is discarded after a core reset.    |
|                        |        | Falls at the second ``core_clk`` edge after the edge |
|                        |        | that writes the reply's last beat, one edge after    |
|                        |        | ``status_step_done`` rises for a RESULT.             |
+------------------------+--------+------------------------------------------------------+
| ``status_configured``  | 0      | Cleared when the parser takes header beat 0 of a     |
|                        |        | CONFIG. Set when a CONFIG has passed every check     |
|                        |        | (after its tlast), before its CONFIG_OK is written.  |
|                        |        | Kept through a fabric reset.                         |
+------------------------+--------+------------------------------------------------------+
| ``status_error``       | 0      | Code of the last reply written into the output FIFO: |
|                        |        | 0 for CONFIG_OK and RESULT, the code of an ERROR, 7  |
|                        |        | after a CUT beat. Kept through a fabric reset.       |
|                        |        | Changes at the first ``core_clk`` edge after the     |
|                        |        | edge that writes the reply's last beat, so a RESULT  |
|                        |        | that a fabric reset flushes before its last beat     |
|                        |        | leaves the earlier code.                             |
+------------------------+--------+------------------------------------------------------+
| ``status_step_done``   | 0      | From release 3.2 a level. Rises at the first         |
|                        |        | ``core_clk`` edge after the edge that writes the     |
|                        |        | last beat of a RESULT into the output FIFO. Falls at |
|                        |        | the edge at which ``status_busy`` rises for the next |
|                        |        | packet of any type. A RESULT that is cut raises      |
|                        |        | nothing. Releases 3.1 and earlier give a pulse of    |
|                        |        | one cycle at the same edge instead.                  |
+------------------------+--------+------------------------------------------------------+

``status_step_done`` rises one edge before ``status_busy`` falls, and falls at the edge at
which ``status_busy`` rises. The next header can
be taken only after the acknowledge of the RESULT has crossed to ``fabric_clk``, so
``status_step_done`` always rises at least one edge before ``status_busy`` rises.

When the host already offers the next packet, ``status_step_done`` stays 1 only for the
acknowledge round trip:

* the edge that raises ``status_step_done`` also sends the acknowledge, which two
  ``fabric_clk`` edges of synchronizer bring to the fabric side;
* ``s_axis_tready`` rises one ``fabric_clk`` edge later, and the header is taken at the next;
* one ``fabric_clk`` edge writes it into the input FIFO, and two ``core_clk`` edges of
  synchronizer show it to the core side;
* the beat register loads it at the next ``core_clk`` edge, the parser takes it at the one after,
  and ``status_busy`` rises (and ``status_step_done`` falls) at the edge after that.

The minimum high time is therefore 4 ``fabric_clk`` periods plus 4 ``core_clk`` periods, 68.6 ns
at 100 MHz and 140 MHz, which is 10 ``core_clk`` cycles. It is longer by up to one period of each
clock, by one more of either clock where a synchronizer's first stage goes metastable, and by
however long the host waits before it offers the next packet. A reader on a clock of 100 MHz or
slower that samples through two flip-flops sees the level in every case, but must latch its
rising edge if it cannot wait on the level for that long.

Errors
------

A packet that fails a check is consumed up to and including its tlast and answered with one
ERROR packet. A truncated packet ends at its early tlast. A failed CONFIG leaves the block
unconfigured. A failed STEP is not run and leaves the configuration as it was.

+------+----------------+------------------------------------------+----------------------+
| Code | Name           | Failing condition                        | Checked on           |
+======+================+==========================================+======================+
| 1    | BAD_TYPE       | Type is neither 0x01 nor 0x02            | Header beat 0        |
+------+----------------+------------------------------------------+----------------------+
| 2    | BAD_LENGTH     | Length differs from the formula of its   | CONFIG header beat   |
|      |                | type                                     | 1, STEP header beat  |
|      |                |                                          | 0                    |
+------+----------------+------------------------------------------+----------------------+
|      |                | tlast on a beat before the last one that | That beat            |
|      |                | the length counts (truncated)            |                      |
+------+----------------+------------------------------------------+----------------------+
|      |                | No tlast on the last beat that the       | That beat            |
|      |                | length counts (over-long)                |                      |
+------+----------------+------------------------------------------+----------------------+
|      |                | tkeep other than 8'hFF                   | That beat            |
+------+----------------+------------------------------------------+----------------------+
| 3    | LIMIT          | A count over its limit, n = 0, S != n or | CONFIG header beat 1 |
|      |                | I != C, nonzero bits in [63:48] of       |                      |
|      |                | header beat 1                            |                      |
+------+----------------+------------------------------------------+----------------------+
|      |                | A schedule word with a reserved bit set, | That schedule word   |
|      |                | a count above 15, a mask bit pointing at |                      |
|      |                | a row >= n, or count > 0 with first +    |                      |
|      |                | count > C                                |                      |
+------+----------------+------------------------------------------+----------------------+
|      |                | F differs from the sum counted from the  | Last schedule word   |
|      |                | schedule words                           |                      |
+------+----------------+------------------------------------------+----------------------+
| 4    | LANES          | Lanes field differs from ``LANES``       | CONFIG header beat 0 |
+------+----------------+------------------------------------------+----------------------+
| 5    | BAD_REG        | tau or delta not a positive normal       | The regularization   |
|      |                | number, reg_p or reg_d not a             | beat that carries it |
|      |                | non-negative finite number               |                      |
+------+----------------+------------------------------------------+----------------------+
| 6    | NOT_CONFIGURED | STEP while ``status_configured`` is 0    | STEP header beat 0   |
+------+----------------+------------------------------------------+----------------------+
| 7    | CUT            | A reply cut by a core reset              | After the core reset |
+------+----------------+------------------------------------------+----------------------+

The reply carries the lowest code that applies to the packet. A rejected packet is still
read up to its tlast, and a check applies as follows:

* The framing checks of code 2 (tkeep, early tlast, missing tlast) apply to every beat up to
  tlast, also to beats that are only drained. Framing is judged against the length field of
  header beat 0.
* The payload checks (code 3 on schedule words and on F, code 5) apply when the CONFIG header
  passed codes 1, 2 and 3, which fix the section boundaries. A lanes mismatch alone does not
  stop them.
* The length of a STEP is compared with ceil((P + n)/2) only while the block is configured,
  since P and n are undefined otherwise.

The length is compared with its formula computed without wrap-around. Since the length check
ranks above LIMIT, a count one above its limit gives code 3 only when the length agrees with
the counts, and the whole packet is consumed first.

Limits
~~~~~~

+-------------------+------------------------+--------------------------+------------------------+
| Quantity          | Field                  | Accepted                 | One above              |
+===================+========================+==========================+========================+
| Order n           | CONFIG beat 0 [47:32]  | 1 to 256                 | n = 257 gives code 3   |
+-------------------+------------------------+--------------------------+------------------------+
| Schedule words S  | CONFIG beat 0 [63:48]  | S <= 512 and S = n       | S = 513 gives code 3   |
+-------------------+------------------------+--------------------------+------------------------+
| Constants C       | CONFIG beat 1 [15:0]   | C <= 2,048               | C = 2,049 gives code 3 |
+-------------------+------------------------+--------------------------+------------------------+
| Row indices I     | CONFIG beat 1 [31:16]  | I <= 4,096 and I = C     | I = 4,097 gives code 3 |
+-------------------+------------------------+--------------------------+------------------------+
| Factor entries F  | CONFIG beat 1 [47:32]  | F <= 8,192 and F equal   | F = 8,193 gives code 3 |
|                   |                        | to the counted sum       |                        |
+-------------------+------------------------+--------------------------+------------------------+

Because S = n and I = C, an accepted configuration uses at most 256 schedule words and 2,048
row indices. An F that agrees with the schedule is at most 16n. The header limits are still
checked as given.

Regularization
~~~~~~~~~~~~~~

+---------------+----------------------------------------------------+------------+
| Value         | Accepted encodings                                 | Otherwise  |
+===============+====================================================+============+
| tau, delta    | Sign 0 and exponent 1 to 254 (positive normal)     | Code 5     |
+---------------+----------------------------------------------------+------------+
| reg_p, reg_d  | Sign 0 and exponent 0 to 254 (+0, a positive       | Code 5     |
|               | subnormal, which is read as +0, or a positive      |            |
|               | normal)                                            |            |
+---------------+----------------------------------------------------+------------+

Requests that meet
------------------

+--------------------------------+----------------------------------------------------+
| Case                           | Outcome                                            |
+================================+====================================================+
| A packet offered while a step  | Not accepted. ``s_axis_tready`` stays 0 until the  |
| runs or any reply is pending   | reply to the packet before it is in the output     |
|                                | FIFO. The packet is then taken and processed as    |
|                                | usual.                                             |
+--------------------------------+----------------------------------------------------+
| A STEP before any              | Consumed up to its tlast and answered with code 6. |
| configuration, after a         | Nothing runs.                                      |
| rejected CONFIG or after a     |                                                    |
| core reset                     |                                                    |
+--------------------------------+----------------------------------------------------+
| A CONFIG while configured      | The configuration is cleared when its header beat  |
|                                | 0 is taken. A STEP after its CONFIG_OK uses the    |
|                                | new configuration. If the CONFIG is rejected the   |
|                                | block stays unconfigured.                          |
+--------------------------------+----------------------------------------------------+
| A truncated packet             | Ends at its early tlast and is answered with code  |
|                                | 2. The next beat is read as a header.              |
+--------------------------------+----------------------------------------------------+
| An over-long packet            | Consumed up to its tlast and answered with code 2. |
+--------------------------------+----------------------------------------------------+
| A packet that never ends       | The block waits for tlast. There is no time-out.   |
+--------------------------------+----------------------------------------------------+
| Idle cycles from the host      | Allowed anywhere, in any number. Results are       |
| inside a packet                | unchanged, only step_cycles grows.                 |
+--------------------------------+----------------------------------------------------+
| ``m_axis_tready`` held 0       | The held beat stays valid and stable. The step's   |
|                                | arithmetic is unchanged, but its RESULT is written |
|                                | into the output FIFO only as the host reads, and   |
|                                | ``s_axis_tready`` stays 0 until the whole reply is |
|                                | written.                                           |
+--------------------------------+----------------------------------------------------+
| Replies not read by the host   | One-beat replies queue in the output FIFO.         |
|                                | ``s_axis_tready`` rises once a reply is written,   |
|                                | whether or not it has been read.                   |
+--------------------------------+----------------------------------------------------+
| Two errors in one packet       | The lowest code that applies is sent (see Errors). |
+--------------------------------+----------------------------------------------------+

Resets
------

The block has two reset domains. The link domain contains the stream registers on the fabric
side and both asynchronous FIFOs, with their pointers on both sides and their packet framing.
Only ``fabric_rst_n`` resets it. Everything else is the core domain, which ``core_rst_n``
resets. ``fabric_rst_n`` asserts asynchronously in the link domain. ``core_rst_n`` clears the
status outputs and the core's ready flag at once. The rest of the core domain takes it through a
two-flop synchronizer on ``core_clk`` and is cleared at the second ``core_clk`` edge after
``core_rst_n`` falls (the third where the synchronizer's first stage goes metastable), because its
registers feed registers of the link domain, whose inputs must not change between two edges.
With both resets low the whole block is cleared at once. Each reset is released through a
two-flop synchronizer in its own domain. After a core reset the status outputs and the core's
ready flag leave reset at the second ``core_clk`` edge after ``core_rst_n`` rises and the rest of
the core domain at the third, each one edge later where a synchronizer's first stage goes
metastable.

+------------------------+----------------------------+--------------------------+--------------+
| Item                   | core_rst_n alone           | fabric_rst_n alone       | Both         |
+========================+============================+==========================+==============+
| Configuration,         | Cleared                    | Kept                     | Cleared      |
| ``status_configured``  |                            |                          |              |
+------------------------+----------------------------+--------------------------+--------------+
| Packet or step in      | Aborted                    | Aborted on ``core_clk``  | Aborted      |
| progress               |                            | through a synchronizer   |              |
+------------------------+----------------------------+--------------------------+--------------+
| ``status_busy``,       | 0 at once                  | ``status_busy`` 0 from   | 0 at once    |
| ``status_step_done``   |                            | the fifth ``core_clk``   |              |
|                        |                            | edge after the fall,     |              |
|                        |                            | ``status_step_done``     |              |
|                        |                            | from the third (see      |              |
|                        |                            | Fabric reset alone)      |              |
+------------------------+----------------------------+--------------------------+--------------+
| ``status_error``       | 0 at once                  | Kept                     | 0 at once    |
+------------------------+----------------------------+--------------------------+--------------+
| ``s_axis_tready``      | 0 within 3 ``fabric_clk``  | 0 at once                | 0 at once    |
|                        | cycles, on a               |                          |              |
|                        | ``fabric_clk`` edge        |                          |              |
+------------------------+----------------------------+--------------------------+--------------+
| Input FIFO             | Kept. Beats taken before   | Emptied                  | Emptied      |
|                        | the reset are handled as   |                          |              |
|                        | described below.           |                          |              |
+------------------------+----------------------------+--------------------------+--------------+
| ``m_axis``             | Beats already in the       | ``m_axis_tvalid`` 0 at   | As           |
|                        | output FIFO are delivered, | once, output FIFO        | fabric_rst_n |
|                        | the held beat stays valid  | emptied                  | alone        |
|                        | and stable                 |                          |              |
+------------------------+----------------------------+--------------------------+--------------+
| A partly written reply | Closed by a CUT beat after | Lost, no CUT beat        | Lost, no CUT |
|                        | the reset                  |                          | beat         |
+------------------------+----------------------------+--------------------------+--------------+

No port takes a transfer while the logic behind it is in reset. During a fabric reset
``s_axis_tready`` and ``m_axis_tvalid`` are 0. During a core reset ``s_axis_tready`` is 0 from
at most 3 ``fabric_clk`` cycles after the assertion until the core is out of reset. Beats taken
in those cycles go into the input FIFO, which is not in reset.

Core reset alone
~~~~~~~~~~~~~~~~

An input packet that the parser has not started is processed after the reset like any other
packet (a STEP then gets code 6). Until the core reset reaches it, the parser goes on taking
beats. If the parser had read part of a packet, the rest of it up to its tlast is discarded and
the packet gets no reply. A packet that was read completely but
whose reply was not yet written gets no reply either. The host must send a new CONFIG after
a core reset.

Only a RESULT can be partly written, since the other replies are one beat. Beats of it that
are already in the output FIFO are delivered. After the reset the core writes one ERROR beat
with code 7 (CUT) and tlast, as soon as the output FIFO has room. The host sees a RESULT
whose tlast comes early, on a beat that reads as an ERROR header with code 7.

The formatter goes on offering beats until the core reset reaches it, and the FIFO's write
stage, which belongs to the link domain, writes the beat it holds at the edge after that. A
RESULT whose last beat is written into the output FIFO at or before the third ``core_clk`` edge
after ``core_rst_n`` falls (the fourth where the synchronizer's first stage goes metastable) is
therefore written whole and counts as already in the output FIFO.

A RESULT whose last beat is already in the output FIFO is delivered whole and gets no CUT
beat. A core reset clears ``status_step_done`` at once, like every status output, so after a core
reset the level is 0 even while such a RESULT is still waiting in the output FIFO or at
``m_axis``. When the reset is asserted before the edge that follows the last write, the level
never rises for that RESULT. The host must not take a missing level as a missing RESULT.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The core sees the fabric reset through a synchronizer. It then resets its side of both FIFOs
on ``core_clk`` and drops any packet or step in progress. The configuration stays valid, so a
STEP after the release runs at once. The first beat that the host sends after the release
must be a header.

The abort takes effect at the second ``core_clk`` edge after ``fabric_rst_n`` falls (the third
where the synchronizer's first stage goes metastable), and lasts until the second ``core_clk``
edge after the fabric side has left reset. Every unit stops when the abort takes effect,
whether it runs a STEP or a CONFIG after its tlast, and a CONFIG dropped in this way leaves the
block unconfigured. ``status_busy`` is 0 from the fifth ``core_clk`` edge after ``fabric_rst_n``
falls and ``status_step_done`` from the third, each one edge later where the synchronizer's first
stage goes metastable. ``status_step_done`` cannot rise while the abort lasts, since the abort
wins over a RESULT's rise at the same edge. Counted from the edge W
that writes the last beat of a RESULT:

+---------------------------------------+-----------------------------------------------------+
| Abort takes effect                    | ``status_step_done``                                |
+=======================================+=====================================================+
| At W or earlier                       | Does not rise. The RESULT is flushed.               |
+---------------------------------------+-----------------------------------------------------+
| At W + 1 (``fabric_rst_n`` fell in    | 1 for the one cycle from W + 1 to W + 2. The RESULT |
| the ``core_clk`` cycle before W)      | is flushed as well, since the fabric side was       |
|                                       | already in reset when the beat was written. The     |
|                                       | core cannot see the reset earlier.                  |
+---------------------------------------+-----------------------------------------------------+
| At W + 2 or later                     | Rises at W + 1 and falls at the edge after the      |
|                                       | abort takes effect. Beats that the host has not     |
|                                       | taken are flushed.                                  |
+---------------------------------------+-----------------------------------------------------+

Releases 3.1 and earlier also give the pulse of one cycle when the abort takes effect at W.

Release and minimum length
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 4 cycles of every clock that is running, which is 40 ns
with both clocks at full speed. The other domain sees each reset through a two-flop
synchronizer and one register. Four cycles of its clock give it at least three sampling
edges, so it acts even if the first edge goes metastable. In particular the core side of
each FIFO has been cleared before a fabric reset is released. For that reason ``core_clk``
must run during a fabric reset.

After the later of the two releases, ``s_axis_tready`` rises no earlier than 4 and no later
than 16 ``fabric_clk`` cycles later, unless a packet whose tlast was taken before a core reset
is still to be answered, in which case it rises once that packet's reply is written. The host
may transfer in the first cycle in which ``s_axis_tready`` is 1. A CUT beat completes the reply of the cut packet, so when it finds the
output FIFO full, ``s_axis_tready`` rises only after the host has read enough for the CUT beat
to be written.

Test mode
---------

In functional use ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` at 1 the block is in
shift mode: both clocks run at 25 MHz, the raw reset ports bypass the reset synchronizers,
the SRAMs are disabled, and ``scan_en`` enables every clock gate and selects the scan path.
Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` for c = 0 to 15.
