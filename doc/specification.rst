=============================
Zipper Decoder Specification
=============================

The zipper decoder corrects a 120 Gb/s coded stream from the line side of a
1.6T DSP and hands 128-bit payload words to the host-side PCS. The DSP carries
sixteen decoders, two for each 200G lane. The decoder is built on ASAP7 as two
hardened levels. The top, ``zipper_decoder``, contains the ingress
clock-crossing FIFO with reliability marking, configuration and status, and
egress parity stripping and packing. It places four copies of the engine
partition, ``zipper_engine``, as ``u_engine0`` to ``u_engine3`` from west to
east. Each engine runs one hard-decision iteration of the code at one row per
``dec_clk`` cycle, and a row passes four iterations before it leaves.

You will find the ports, packet fields and registers in the Zipper Decoder
Interface, and the pins, views and budgets that a chip team needs in the Zipper
Decoder Integration Notes. This document fixes the behaviour and derives the
sizes and margins behind them.


Code
====

A row is the 128 real bits that arrive in one ingress cycle, with
``r[k] = in_data[k]``. Its codeword has 256 positions. The first 128 are
virtual bits, copies of real bits of earlier rows that the interleaver gathers,
and the last 128 are the row itself. Bit group g (g = 0 to 3) is bits 32g to
32g + 31 of either half.

The component code is a BCH(255,239) code with t = 2, extended by an overall
parity bit to 256 positions. It corrects two errors and detects three. The
field is GF(2^8) with the primitive polynomial p(x) = x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and primitive element alpha = 0x02. The generator is
g(x) = m1(x) m3(x), of degree 16.

.. list-table:: Codeword positions
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Content
     - Source
   * - 0 to 127
     - virtual bits ``v[0..127]``
     - ``v[32g + b]`` of row i is real bit 32g + b of row i - D(g)
   * - 128 to 238
     - real bits ``r[0..110]``
     - payload, 111 bits
   * - 239 to 254
     - real bits ``r[111..126]``
     - BCH parity
   * - 255
     - real bit ``r[127]``
     - overall parity

Position j (0 to 254) is the coefficient of x^(254 - j). The message m(x) is
positions 0 to 238, and position 254 - k holds the coefficient of x^k
(k = 0 to 15) of the remainder of m(x) x^16 divided by g(x). Position 255 is
the XOR of positions 0 to 254. A row therefore carries 111 payload bits, and
the code rate at the egress is 111/128.

Decoding
--------

The decoder forms S1 and S3 over positions 0 to 254 and the parity P over all
256 positions.

* S1 = sum of c(j) alpha^(254 - j)
* S3 = sum of c(j) alpha^(3 (254 - j))
* P = XOR of c(0) to c(255)

A locator X = alpha^e names position 254 - e. The decision is exhaustive.

.. list-table:: Decision table
   :header-rows: 1
   :widths: 8 14 20 8 50

   * - Case
     - S1
     - S3
     - P
     - Result
   * - 1
     - 0
     - 0
     - 0
     - no error
   * - 2
     - 0
     - 0
     - 1
     - one error, position 255
   * - 3
     - 0
     - nonzero
     - any
     - failure
   * - 4
     - nonzero
     - S1^3
     - 1
     - one error at X = S1
   * - 5
     - nonzero
     - S1^3
     - 0
     - two errors, X = S1 and position 255
   * - 6
     - nonzero
     - not S1^3
     - 1
     - failure (three errors detected)
   * - 7
     - nonzero
     - not S1^3
     - 0
     - two errors at the roots of X^2 + S1 X + (S1^2 + S3/S1) when the trace
       of 1 + S3/S1^3 is 0, otherwise failure

The code has full length. Any nonzero locator names a position in the row, and
no root can fall outside it.


Interleaver and window
======================

Virtual group g of row i is bit group g of real row i - D(g). The output delay
W sets which row an engine passes on. The values are fixed as follows.

.. list-table:: Interleaver delays
   :header-rows: 1
   :widths: 30 20 50

   * - Delay
     - Rows
     - Reason
   * - D(0)
     - 16
     - the smallest delay allowed
   * - D(1)
     - 90
     - 74 rows above D(0)
   * - D(2)
     - 166
     - 76 rows above D(1)
   * - D(3)
     - 242
     - W - 13
   * - W
     - 255
     - odd, at least D(3) + 13, at most 255

The two middle delays split the range between D(0) and D(3) into nearly equal
steps, so the four groups of a codeword come from rows far apart. All delays
are even, for the reason given in item 4 of Window access.

Rows are numbered in arrival order, counting valid input rows since the
engine's reset. An 8-bit wrapping number is enough, because only the row
number modulo 256 reaches the addresses. The arguments below use row numbers
and arrival cycles only, so it holds for any pattern of gaps in the stream.

The window holds the last 256 real rows in eight ``fakeregfile_128x64`` macros,
each behind a ``window_bank`` wrapper. Bank (g, p) holds bit group g of the
rows of parity p at word address (row >> 1) mod 128. Word bits [31:0] are the
data bits 32g to 32g + 31 and bits [63:32] are their flags.

A row that enters issues eight reads at independent addresses, whatever
its content. The gather reads group g of row i - D(g) from the four banks of
parity i mod 2. The output read takes row i - W from the four banks of the
other parity and sends it to the next engine.

Window access
-------------

The delays satisfy the following conditions.

1. Every real bit is read as a virtual bit once. The gather of row i reads
   group g of row i - D(g) and no other row reads that group of that row,
   because i to i - D(g) is one to one. The row is still in the window, since
   D(g) is less than 256.
2. Corrections are visible within 12 cycles of the virtual read. A row's
   correction words are written at E11, 10 cycles after its gather at E1. The
   write completes at the edge that ends E11, so a read issued 11 or more
   cycles after the gather returns the corrected word. The specification's
   limit is 12 cycles.
3. No later read misses a correction. A real bit of group g that row i
   corrects is next read by the gather of row i + D(g), at least 16 rows and
   so at least 16 cycles after row i's gather. A
   virtual bit of row r = i - D(g) is next and last read by the output read of
   row r + W, which comes W - D(g) >= 13 rows and so at least 13 cycles after
   row i's gather.
4. The read ports do not collide. D(g) is even, so all gathers of row i use
   the banks of parity i mod 2. W is odd, so the output read uses the other
   four. Only one row is in E1 in any cycle, so each bank gets at most one
   read per cycle.
5. The write ports do not collide. Row i writes its real row at E10 and its
   correction words at E11, both to banks of parity i mod 2 because D(g) is
   even. The rows in E10 and E11 in one cycle arrived in consecutive cycles
   and are rows i + 1 and i, so they use opposite parities.
6. A slot is reused only when its old row is finished. Row i's real write at
   E10 replaces row i - 256. That row left in the output read of row i - 1,
   and its last correction came from row i - 256 + D(3) = i - 14 at E11. Both
   come before row i reaches E10.
7. A read and a write of one word do not meet in one cycle. The row in E1 reads
   rows i - D(g) and i - 255. In that cycle the real write belongs to a row
   from i - 9 to i - 1, and the correction words target rows from
   i - 10 - D(g) to i - 1 - D(g) in group g. None of these equals a row that
   is read, modulo 256. If it ever happened, the macro would return the old
   data.

The Murphi model of the window pipeline (``make model``) checks these
conditions cycle by cycle at a reduced size, and it shows how much margin the
delays leave. The schedule itself needs D(g) >= 10, so that a gather comes
after the real write of its row, and W >= D(max) + 11, so that an output read
comes after the last correction of its row. The specification's limits
(D(g) >= 16 and W >= D(max) + 13) therefore leave 6 cycles and 2 cycles of
margin. W must also be odd (item 4) and at most 255 with a 256-row window,
because with gaps the real write of row r + 256 could otherwise come before the
output read of row r. The model numbers rows modulo its window, so this last
bound was derived and not run.


Engine pipeline
===============

The table counts cycles from the row's arrival in the input register. The
decoder gets four stages, and the macro, the veto and the visibility rule set
the others.

.. list-table:: Engine stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - E0
     - input registers at the west edge (``in_valid``, ``in_start``,
       ``in_cfg``, ``in_data``, ``in_flag``)
   * - E1
     - gather read (four banks of parity i mod 2, rows i - D(g)) and output
       read (four banks of the other parity, row i - W) presented to the
       macros
   * - E2
     - read data registered beside the banks, and gathered groups of rows
       before the stream start forced to data 0 and flag 1
   * - E3
     - S1, S3 and P registered, and the output row registered at the east
       edge (``out_*``)
   * - E4 to E7
     - error locator, roots and two error positions
   * - E8
     - 256-bit error pattern registered
   * - E9
     - veto and failure decision, corrected real row and correction words
       registered
   * - E10
     - real row written to the four banks of parity i mod 2 under a full mask,
       correction words entered in the pending-correction table, and event
       outputs registered
   * - E11
     - correction words written to their banks (rows i - D(g), parity
       i mod 2)

Edges are counted from the rising edge that samples a row at the engine's
input, which is edge 0. The E0 and E1 registers load at the start of their
stage, at edges 0 and 1. From E2 on, what a stage registers is loaded at the
edge that ends it, so the read data is registered beside the banks at edge 3
and the events at edge 11. Idle cycles move every stage along in the same way,
so the two port latencies below hold for any pattern of gaps.

.. list-table:: Engine port latencies
   :header-rows: 1
   :widths: 60 40

   * - Output
     - Edge after the edge that samples row i
   * - ``out_*`` with the output read of row i - W
     - 4
   * - event outputs of row i
     - 11

The real row, the gathered bits and all 256 flags travel with the row to E9.
The veto, from the registered error pattern to the registered write data,
takes one cycle. It ANDs the error pattern with the flags and reduces the 256
results to one bit.

Every valid row writes its real row at E10, data and flags, whatever the
decode. Corrections of real positions are applied to that write. A correction
word carries the bank, the word address of row i - D(g), a 32-bit mask and 32
bits of data. It writes data only, with mask bits 63:32 at 0, so a correction
never changes a flag. Two errors in one group land in one word and merge under
its mask. The corrected value is the carried bit inverted, so no
read-modify-write is needed.

Pending-correction table
------------------------

The table holds correction words between the veto and the bank write ports.

.. list-table:: Table entry
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Content
   * - bank
     - 2
     - bit group g (the parity is that of the row being decoded)
   * - address
     - 7
     - ((i - D(g)) >> 1) mod 128
   * - mask
     - 32
     - bits to flip in the data half of the word
   * - data
     - 32
     - new values of those bits

The depth is the parameter ``PCT_DEPTH``, 6 by estimate and accepted from 6 to
12. Entries are allocated round-robin, so each entry holds data in turn, and
they drain in order, one word per bank per cycle, whenever that bank's write
port is free. At most two entries are ever occupied and no entry waits more
than one cycle. The proof follows.

1. Row i makes correction words only for located positions below 128. There
   are at most two, and two in one group merge, so row i makes at most two
   words and they go to different banks.
2. The words enter the table at the edge that ends E10 of row i and are
   presented to the banks in E11.
3. In that cycle the only other bank writer is the real write of the row in
   E10. If there is one, it arrived one cycle after row i and is row i + 1,
   whose banks have the other parity. The words of row i are therefore written
   in E11.
4. After any edge the table holds only the words of the row that has just
   left E10, which is at most two. The words of row i + 1 enter at the same
   edge at which those of row i leave.

The table does not stall the pipeline, and its depth leaves throughput unchanged
across 6 to 12. SVA assertions in the RTL check the occupancy and the wait in
every run of the engine and top testbenches, and the Murphi model checks the
same bound. The testbenches cannot see the table at the ports. The model
also shows that ``PCT_DEPTH`` must be at least 2, since one row can make two
words, and that the one-cycle bound holds only with the real write at E10 and
the corrections at E11 exactly.

Because of that bound, the table's wait for a busy bank port is never taken,
and no input can reach it. The mutant check simulates the RTL without its
assertions, so a mutant in the wait logic survives (see Verification).
``PCT_DEPTH`` is set within its range after the first synthesis, to bring the
engine's placed count nearest 24,000 cells with its hold buffers. The first
placement held 23,069 cells, and a trial clock tree with hold repair brought
the engine to 26,463 (run 6 in Runs). Each entry costs about 500 cells, so the
smallest depth is nearest the target, and ``PCT_DEPTH`` stays at 6.


Decoding outcomes
=================

Every valid row ends in one outcome, chosen in this order: bypass, failure,
veto, corrected. A row with no error reports zero corrected bits.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 14 36 16 10 8 8 8

   * - Outcome
     - Condition
     - Correction words
     - ``event_corrected``
     - ``event_vetoed``
     - ``event_failed``
     - ``event_valid``
   * - bypass
     - the row's bypass setting is 1
     - none
     - 0
     - 0
     - 0
     - 1
   * - failure
     - decision cases 3, 6 and 7 without roots, or the pre-start rule
     - none
     - 0
     - 0
     - 1
     - 1
   * - vetoed
     - veto enabled and a corrected position has flag 1
     - none
     - 0
     - 1
     - 0
     - 1
   * - corrected
     - one or two errors located, none of the above
     - up to two
     - 1 or 2
     - 0
     - 0
     - 1
   * - no error
     - decision case 1
     - none
     - 0
     - 0
     - 0
     - 1

In the other outcomes the real row is written unchanged. The
pre-start rule makes a row a failure when a located error falls in a virtual
group whose source row is before the current stream start (a group forced to
zero at E2), whatever the veto setting. Without it, a new stream with the veto
off could write a flip into a row of the old stream that has not left yet.

Bypass keeps the W-row path and only clears the corrections. The events leave
one per valid row, in row order, at E10.


Streams and starts
==================

A row with ``in_start`` is row 0 of a stream. Each engine counts the rows since
the latest start in a counter d that saturates at 255, with d = 0 for the start
row. At E2 the gather of group g reads data 0 and flag 1 whenever d < D(g).
After a reset the first row also gets d = 0, even without ``in_start``, so it
starts the window. It pushes no start mark, so its output row carries no
``out_start``.

Output reads go on across a start, so the new stream pushes the old stream's
tail out of the window before its own rows. An engine asserts ``out_valid`` for
the output read of row i - W only when i >= W since its reset, because the
window words of earlier rows were never written. A stream that ends is followed
by 4W zero rows (the encoder's termination) or by the next stream.

Start queue
-----------

Each engine keeps a start queue of four entries. An entry holds the start
row's number modulo 256 and ``in_cfg[7:2]``. For a start row s, the entry is
pushed when s enters E0 and popped at the output read of s, when row s + W is
in E1. The output row then carries ``out_start = 1`` and ``out_cfg = {2'b00,
in_cfg[7:2]}``. On other rows ``out_cfg`` is 0.

Start rows at the engine's input must be at least 64 rows apart, and the top
ensures it. At most four marks are then in the queue, as follows. Let s be the
oldest mark. Row s + W has not yet passed E1, so the newest row that has
entered is at most s + 256, and s + 256 can enter only in the cycle in which s
is popped. The marks in the queue therefore lie in s to s + 255, which holds at
most s, s + 64, s + 128 and s + 192. A fifth mark, s + 256, arrives only in the
cycle in which s leaves, so a push and a pop in one cycle must both take
effect. The start queue model reaches this with starts exactly 64 rows apart
and rows back to back, when the queue is full. The pop must therefore be
counted before the queue is tested for full. The stored row number needs all
8 bits, because with one bit fewer a mark also matches the row 128 rows
earlier.

Configuration with the start
----------------------------

An engine takes ``in_cfg`` when a row with ``in_start`` enters E0. Bit 0 is
its veto enable and bit 1 its bypass. The settings travel with each row through
the pipeline, so rows already in flight keep theirs. ``in_cfg`` is ignored on
rows without ``in_start``. After a reset the settings are veto enable 1 and
bypass 0 until the first start row.

The top builds ``u_engine0.in_cfg`` from its settings registers when it sends
a start row, with ``in_cfg[2k] = veto_enable`` and ``in_cfg[2k+1] =
bypass[k]`` for k = 0 to 3. Engine k + 1 takes its ``in_cfg`` from engine k's
``out_cfg``, which is shifted down by two bits. All four engines therefore decode
a whole stream with the settings that were current when the stream's row 0
entered ``u_engine0``.


Top
===

Ingress and marking
-------------------

The ingress ports are registered at the west edge on ``dsp_clk``. A cycle with
``in_valid`` writes one FIFO entry. The 384-bit word ``{in_rel[255:0],
in_data[127:0]}`` goes to six ``fakeregfile_64x64`` macros behind
``fifo_bank`` wrappers, macro m holding bits 64m + 63 to 64m. ``in_type`` goes
to a 64-entry flip-flop column beside them. The pointers cross as Gray codes
through two-flop synchronizers. The SDC bounds each crossing with a maximum
delay of at most 0.9 ns, the specification's limit, and no hold check.

The read side runs on ``dec_clk`` and takes one entry per cycle whenever the
FIFO is not empty. ``dec_clk`` is faster than ``dsp_clk``, so the FIFO holds
only the entries in flight through the synchronizers and cannot fill while
both domains run. If it ever did, the write side would drop the item, and an
assertion in the RTL reports the loss. No testbench run has tripped it.

On the read side, bit k is marked reliable (flag 1) when ``in_rel[2k+1:2k]``
is at least the threshold. A data row (``in_type = 0``) goes to ``u_engine0``
with its flags. A configuration packet (``in_type = 1``) is decoded instead and
takes no row number.

Configuration
-------------

A configuration packet can write the settings, clear the counters, restart the
stream and request status. Several actions in one packet take effect in that
order. The field layout is given in the Zipper Decoder Interface, section
Configuration packets.

A new threshold applies from the next data row read after its packet. Veto
enable and bypass are copied into ``in_cfg`` at the next start row, so you
must follow a change with a restart. A change without a restart leaves the
current stream as it is.

A restart command, a ``dec_clk`` reset and a ``dsp_clk`` reset each set the
restart-pending flag, and requests that arrive while it is set merge into it.
A reset sets it at every edge at which the read side is held in reset, when no
row can be read, so a row read before a ``dsp_clk`` reset never takes the
start.
The top counts the data rows sent to ``u_engine0`` since the previous start
row, that row included. The next data row carries ``in_start`` when restart is
pending and the count is at least 64, and the flag then clears. Start rows are
therefore at least 64 row numbers apart. A restart that comes sooner is
deferred to the first data row at which the count reaches 64, and that row
takes the settings in force when it is sent. The count is taken as at least 64
only after a ``dec_clk`` reset, the one at power-up included. A ``dsp_clk``
reset keeps the count, so the start that it causes can be deferred too. The
line side starts a new stream with the first row it sends after a ``dsp_clk``
reset. This aligns only when the reset comes at least 64 rows after the last
start, so keep ``dsp_clk`` resets that far apart.

Counters and status
-------------------

The top counts each engine's events in three 32-bit wrapping counters, of
corrected bits, vetoed rows and failed rows, in the north band above that
engine. The event outputs are registered at the top before they are counted.
A clear command clears all twelve, and a clear and an event in the same cycle
leave 0.

Each counter is built from a low and a high 16-bit half, to keep every carry
chain to 16 bits. The carry out of the low half is held in a register and is
added to the high half at the next edge at which the counter counts. The value
that a status reply samples is the high half plus the held carry, above the low
half, so a sampled count is always exact. A clear or a reset zeroes both halves
and the held carry.

A status request sets one pending flag. A request that arrives while a reply is
pending or leaving is merged into it and makes no reply of its own. A reply is
four words, one per engine in engine order, with ``out_type = 1``. All twelve
counters are sampled in the cycle in which word 0 leaves, so the four words
form one snapshot. Status words use only egress cycles in which no payload word
is ready.

Egress
------

Rows leaving ``u_engine3`` lose real bits 111 to 127, and a gearbox packs the
111-bit payloads into 128-bit words, least significant bit first. The first
payload bit of the first row is ``out_data[0]`` of the first word. When a row
with ``out_start`` arrives and the gearbox holds a partial word of 1 to 127
bits, that word is sent first with zeros in its upper bits, and the start row's
payload begins the next word. The outputs are registered at the east edge.

Between starts the gearbox holds at most 238 bits before a word leaves (127
left over plus 111 new). When a row arrives in every cycle, seven words leaving
in a row take 7 x 17 = 119 bits more than the seven rows bring. The gearbox
then holds at most 238 - 119 = 119 bits in the eighth cycle, which is less than
a word. Any eight consecutive cycles therefore contain at least one free
cycle, and fewer rows only add free cycles. A start adds one padded word, so a
window of 16 cycles that contains a start still has a free cycle. Because
starts are at least 64 rows apart, the last word of a four-word reply leaves
within 64 ``dec_clk`` cycles of the cycle in which its request is read from
the FIFO, and within about 17 cycles on average at full rate. Payload
never waits for status.

Throughput
----------

Full rate means a data row in every ``dsp_clk`` cycle.

.. list-table:: Throughput at full rate
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - coded rate at ingress
     - 120 Gb/s
     - 937.5 MHz x 128 bits
   * - engine capacity
     - 136 Gb/s
     - 1.0625 GHz x 128 bits, one row per cycle
   * - payload rate
     - 104.06 Gb/s
     - 120 Gb/s x 111/128
   * - egress capacity
     - 136 Gb/s
     - 1.0625 GHz x 128 bits
   * - egress cycles used by payload
     - 76.5%
     - 104.06 / 136, plus one padded word per start
   * - free egress cycles
     - 23.5%
     - at least one in any eight cycles (see Egress)

The top-level workload prints ``FIGURE coded_gbps``, the payload bits that
leave the egress in steady state, times 128/111, per ns. Padded bits and status
words do not count. The specification's goal is at least 120. At full rate the
figure equals the ingress rate, so the measured interval must hold a data row
in every ``dsp_clk`` cycle and no configuration packet. The top testbench runs
``dsp_clk`` at 937.5 MHz, with periods of 1067, 1067 and 1066 ps in turn. Each
word leaves at a ``dec_clk`` edge, up to one period from its ideal time, so
the testbench averages the time between words a whole number of 111-word
packing periods apart over at least 111 such pairs, which meet the two clocks
at many phases.


Resets and restarts
===================

Each reset pin asserts asynchronously and is released through a two-flop
``reset_sync`` in its own domain. Most other flops use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
synchronizers are never scan flops, and ``test_mode = 1`` makes each
synchronizer output follow its pin. Each domain sees the other domain's reset
through a synchronizer of its own.

Every register that drives a control output or an engine reset is cleared
asynchronously when its domain's reset pin is asserted, and released through
the synchronizer. These registers take the synchronized reset on an
asynchronous clear, so they clear as soon as the pin falls and load again from
the first edge that samples the synchronizer released. No output therefore
shows a transfer while its domain is in reset. Like the synchronizers, they sit
behind wrappers in ``rtl/common`` and are never scan flops, and ``test_mode = 1``
makes the engine resets follow ``dec_rst_n``.

.. list-table:: Asynchronously cleared registers
   :header-rows: 1
   :widths: 36 22 42

   * - Instance
     - Wrapper
     - Drives
   * - ``u_egress_port.u_reset_transfer``
     - ``reset_register``
     - ``out_valid``, ``out_type``
   * - ``u_reset_engine``
     - ``reset_pipeline``
     - ``rst_n`` of ``u_engine0`` to ``u_engine3``

The row feed, the status reply and the egress output registers take the
synchronized ``dec_clk`` reset directly. The settings (``u_config_decode``),
the counters of each engine (``u_counter0`` to ``u_counter3``) and the egress
gearbox each take it through one more register of their own, so that the reset
does not have to reach every flop of the top in one cycle. These groups enter
and leave reset one cycle after the row feed. The read side also leaves reset
one cycle after the row feed (see below), at the same edge as the settings. The
engines get the reset through a chain of four registers along the south band,
engine e taking ``rst_n`` from register e. All four clear as soon as the reset
asserts, so every engine samples ``rst_n`` low at the first edge, together with
the row feed. They release one register per edge, so engine e leaves reset
e + 1 ``dec_clk`` cycles after the row feed, the status reply and the egress
output registers, and the engines follow one another from west to east one
cycle apart.

Inside an engine, ``rst_n`` is registered once before it clears the pipeline,
the row counter, the start queue and the table. The pin itself clears only the
input registers of ``in_valid`` and ``in_start`` and the output registers of
every port except ``out_data`` and ``out_flag``. An engine's outputs therefore
go idle at the first edge that samples ``rst_n`` low. The registers of
``out_valid``, ``out_start`` and ``event_valid`` (``u_reset_output`` and
``u_reset_event``) and the register of ``rst_n`` itself (``u_reset_engine``) are
cleared asynchronously by the pin, so these three flags are 0 from the fall of
``rst_n``, before any edge, and stay 0 through the first edge that samples it
high. At the first edge that samples ``rst_n`` high the input registers take a
row while the rest of the engine is still held, and the row moves on at the
next edge.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - ``dsp_rst_n``
     - ``dec_rst_n``
   * - ingress registers, write pointer
     - reset, and ``in_valid`` is dropped until released
     - held, write pointer at 0, ``in_valid`` dropped while the reset is seen
   * - read side, read pointer
     - held empty with the read pointer at 0 while the reset is seen
     - reset
   * - FIFO contents
     - lost
     - lost
   * - settings, counters, status
     - unchanged
     - reset values, counters 0, no status pending
   * - engines
     - unchanged, the old tail leaves ahead of the next stream
     - cleared, rows from before the reset are never output
   * - egress
     - unchanged
     - gearbox empty, ``out_valid = 0`` from the fall of the pin
   * - restart
     - restart pending while the read side is held, spacing count kept, the
       first row read after the reset starts when the count is at least 64
     - restart pending, spacing count taken as at least 64

The read side must stop before the write pointer's return to zero can reach
it, and a row must reach ``u_engine0`` whole or not at all. To get this, the
read side's reset, which joins its own domain's reset and its copy of
``dsp_rst_n``, asserts asynchronously and passes one more ``dec_clk`` register
before it gates the read. It then stops the read on a clock edge, and no later
than the pointer's synchronizer can deliver the change. The ``dsp_clk`` side
needs no such care, because it drops every transfer while it is held. A reset
pin must stay low for at least four cycles of its own clock.

The four-state reset simulation starts both levels from unknown values and
shows when the outputs become known. At an engine, every output except
``out_data`` and ``out_flag`` is known after the first edge that samples
``rst_n`` low. At the top, ``out_valid`` and ``out_type`` are 0 as soon as
``dec_rst_n`` falls, before any ``dec_clk`` edge, and the outputs of every
engine are known after the first edge. Data outputs have no reset and are
unknown until the first row or word leaves.

First accepted transfer
-----------------------

Edges are counted as the rising clock edges after the reset pin rises. The
figures follow from the synchronizer depths. The top testbench confirms the
third edge for each pin in its ``dsp_reset`` and ``dec_reset`` runs, where it
releases the pin half a ``dsp_clk`` period from any edge. Both runs offer a row
at every ``dsp_clk`` edge while the pin is low and at the first and second
edges after it rises, and each of these rows must be dropped. The next row,
at the third edge, must be taken. The later edge for a pin that rises within a
recovery time of an edge comes from a synchronizer's first stage and is not
simulated.

.. list-table:: First cycle that accepts a transfer
   :header-rows: 1
   :widths: 28 24 48

   * - Port
     - Reset
     - First accepted transfer
   * - top ``in_*`` (``dsp_clk``)
     - ``dsp_rst_n``
     - ``in_valid`` sampled at the third ``dsp_clk`` edge, when the pin is
       released just after an edge
   * - top ``in_*`` (``dsp_clk``)
     - ``dec_rst_n``
     - the third ``dsp_clk`` edge, or the fourth when the pin rises within a
       recovery time of an edge
   * - top ``in_*`` (``dsp_clk``)
     - both
     - as above, counted from the later of the two pins
   * - engine ``in_*`` (``dec_clk``)
     - ``rst_n``
     - the first edge at which ``rst_n`` is sampled high
   * - top ``out_*`` (``dec_clk``)
     - ``dsp_rst_n``
     - unchanged, words already past the FIFO keep leaving
   * - top ``out_*`` (``dec_clk``)
     - ``dec_rst_n``
     - ``out_valid`` is 0 from the fall of the pin through the second
       ``dec_clk`` edge after it rises. The third edge is the first that can
       set it, or the fourth when the pin rises within a recovery time of an
       edge.

After a ``dec_clk`` reset the first payload word leaves only when the first
stream's row 0 has passed all four engines, 4W rows after it entered. A status
reply can leave earlier. The ``dec_reset`` run requests one right behind the
row at the third edge, and its four words must be the first to leave, with
counters 0 and the settings at their reset values.

Restarts
--------

A restart marks the next data row with ``in_start``, within the 64-row spacing.
Each engine keeps its row counter running, stores the start in its queue and
forces the gathers of earlier rows to zero. Output reads go on, so the old
stream's tail leaves the windows ahead of the new stream, and the gearbox pads
the old stream's last partial word. A ``dec_clk`` reset clears the engines
instead, and the first data row after it carries ``in_start``.

A restart without termination rows leaves group g of the old stream's last
D(g) rows without their virtual corrections. The rows that would gather them
belong to the new stream and read zero, so the old tail leaves with only the
corrections that it had before the restart. The reference model does the same,
so the testbenches expect it.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 20 16 22

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Pin
   * - ``dec_clk``
     - 1.0625 GHz
     - 941 ps
     - 28 ps
     - 8 ps
     - south edge, west corner
   * - ``dsp_clk``
     - 937.5 MHz
     - 1066 ps
     - 32 ps
     - 8 ps
     - west edge

The two clocks are asynchronous. ``dsp_clk`` may run at any frequency from
250 MHz to 937.5 MHz, with ``dec_clk`` at 1.0625 GHz. Timing is signed off at
SS, 0.63 V and 100 C with 5% derates, early and late, on cells and nets, and
10% on the SRAM macros, whose view is typical only. Hold is also checked at FF.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 28 28

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - both at speed
     - 0
     - 0
   * - ``shift``
     - both at 10 ns
     - 1
     - 1

Each level has one SDC per mode, in ps and fF.

Port budgets
------------

The top's budgets count from the mean clock arrival at the port registers.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 20 14 14 14 20 18

   * - Ports
     - Mode
     - Clock
     - Delay (max, min)
     - Driver
     - Load
   * - ``in_*``
     - ``func``
     - ``dsp_clk``
     - 480 ps, 0
     - ``BUFx2_ASAP7_75t_L``
     - 2 fF
   * - ``out_*``
     - ``func``
     - ``dec_clk``
     - 380 ps, 0
     - ``BUFx2_ASAP7_75t_L``
     - 2 fF
   * - ``scan_in*``, ``scan_out*``
     - ``shift``
     - both
     - 3.0 ns, 0
     - ``BUFx2_ASAP7_75t_L``
     - 2 fF

Every functional engine port is registered at its pin, and so is the top's
side of each engine port. Each boundary path is therefore a register, a pin, a
short channel, a pin and a register. Each engine port gets 400 ps of the
period outside the engine (input and output delay 400 ps max, 0 min, driver
``BUFx2_ASAP7_75t_L``, load 2 fF). The derivation, with SS LVT figures from
the kit's Liberty as estimates, is as follows.

.. list-table:: Engine port budget
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - 28
   * - available to the boundary path
     - 913
   * - outside, far register clock to output (``SDFHx1``)
     - about 80
   * - outside, far pin buffer
     - about 40
   * - outside, channel of a few um
     - about 40
   * - outside, skew between the two registers (the specification's limit)
     - 100
   * - outside, 5% derate on the above
     - about 15
   * - outside, margin
     - about 125
   * - outside, budget
     - 400
   * - inside, left to the engine's own pin path
     - 513

The engine's own run holds each pin path to 513 ps. A pin path is one buffer
and a register, about 100 ps, so the joined path of two engines (about 100 +
40 + 100 ps plus up to 100 ps of skew) uses well under the 913 ps. Two sides
at their full 513 ps would not fit in one period, so the joined paths must be
timed flat with the built trees. ``make flat-timing`` does this. In run 11,
with run 10's engines, every path across an engine pin met setup and hold at
SS and FF in both modes.

``dec_clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at
the engine pins. ``scan_en`` reaches the scan flops and clock gates through
buffers alone, so that the chains shift from the first edge.

Clock insertion
---------------

``dec_clk`` enters at the south-west corner. A placed trunk runs east along the
south band, 6 um below the engine pins, to a point below the middle of the
engine row, and a two-level H-tree reaches the four engine clock pins along
equal paths. The trunk and the H-tree are routed with a non-default rule of
double width and spacing. ``dsp_clk`` feeds only the ingress side, through a
local tree at the west edge.

The top's own ``dec_clk`` registers are split into four regions, one for each
engine column, and each region's tree grows from a tap buffer below its
engine's pin. The egress output registers have a tap of their own. Each clock
gate is first moved to the middle of its registers, because the placer leaves a
gate beside its enable logic. The region taps hang on a buffer of their own
beside each H-tree branch buffer, so that the branch nets carry only the engine
pins and every engine pin sees the same wire.

After the tree is built, the tree builder's delay buffers are taken out, and
the taps are balanced against the engines' registers, which see the clock at
the engine pin arrival plus the engine's own mean insertion. The top's
registers are aimed 15 ps ahead of that. An early region gets delay buffers
ahead of its tap, a late region loses them, and the engine pins get none. Each
leaf buffer is then balanced in the same way. An early leaf gets a delay buffer
ahead of it, and a late leaf is fed from one buffer higher up its branch, or,
below a clock gate, the gate is.

This balancing reads global-route parasitics, which do not track extraction
equally in every region. After routing, the ECO reads the arrivals on
extracted parasitics and turns clock cells one threshold slower where all
their registers are early against the engines' registers, or one threshold
faster where all are late against their bound, until the top's registers sit
25 ps inside the skew limit and each egress register 10 ps inside its output
budget, or no cell is left to swap. The swaps keep every pin in place.

Egress data must be at the output port 941 - 380 - 28 = 533 ps after the edge
at the ``dec_clk`` pin. Each egress data register is an ``SDFHx4`` with an
``INVx2`` and the port buffer behind it, all in SLVT, about 75 ps from clock to
port at SS, so these registers need an insertion of at most about 455 ps. The
``out_valid`` and ``out_type`` registers are reset asynchronously
(``DFFASRHQNx1``) and take about 90 ps, so they need at most about 440 ps.
The ECO holds each egress register 10 ps under its own bound. The output
budget's minimum counts from the top's mean arrival, so an egress register
that leads the mean takes its lead from the port's hold slack, which sign-off
checks at FF. The whole top therefore leads the engines, and the
specification's skew limit of 100 ps holds every engine register within 100 ps
of the earliest top register.

.. list-table:: Insertion budget at SS
   :header-rows: 1
   :widths: 55 20

   * - Item
     - ps
   * - trunk and H-tree, pin to engine clock pins (about 410 um of wire)
     - about 200
   * - engine tree
     - about 250 to 300
   * - engine registers
     - about 450 to 500
   * - top registers, the egress output registers among them, 15 ps ahead
       of the engines' mean
     - 420 to 470
   * - skew across the hierarchy (the specification's limit)
     - 100
   * - insertion to any register (the specification's limit)
     - 595

The sign-off tool's notes for ASAP7 report stock trees of up to 480 ps inside
a block, so the engine tree uses M5 clock wire estimates and ``BUFx12``-class
buffers. Its latency is checked in the engine's own run. The bank clock pins are taken off
the tree before CTS and hung on the register tree after it, to cut the hold
buffers that the banks need.

Power
=====

The engines use M1 and M2 rails and M5 straps, and their supply pins are the M5
straps. Macro grids connect the banks' M4 supply pins to M5. The top uses M1
and M2 rails and an M8 and M9 mesh that reaches the engines' M5 pins and its
own straps through via stacks. The FIFO macros stand upright, and an M5 macro
grid crosses their M4 supply pins. Signals at the top use M1 to M7, and M8 and
M9 carry only power.

The specification's limit on static IR drop is 3% per rail, and the drops of
the two levels add.
The budget is split as 0.5% inside an engine and 2.5% at the top. Sign-off
feeds each rail at points along the M9 straps under 16 um bump pads, 50 um
apart for each rail, which is how the chip's bumps reach the block.

.. list-table:: IR-drop split (estimates)
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Budget
     - Basis
   * - engine
     - 0.5%
     - fed over all its M5 strap pins, about 0.2% by the sign-off tool's
       notes for ASAP7
   * - top
     - 2.5%
     - 1.3% at 1.6 W/mm2 with feed points along the straps, by the same
       notes, against about 1.27 W/mm2 here (14 mW or more on 0.011 mm2 for
       each engine)

Sign-off adds 1.2 mW for each ``fakeregfile_128x64`` and 0.8 mW for each
``fakeregfile_64x64``. The engine's own power run confirms the split before the
top grid is fixed.


Scan and clock gating
=====================

Every functional flop is a scan flop (``SDFHx*``). That cell has only QN, so
each flop inverts along the chain. A bit leaves a chain of N flops N shift
cycles after it enters, inverted when N is odd. Chains are stitched by
location, one clock domain each, with at most 1,000 flops per chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 28 22 50

   * - Top port bits
     - Chains
     - Contents
   * - ``scan_in[8e + c]``, ``scan_out[8e + c]``
     - 32
     - chain c (0 to 7) of ``u_engine<e>`` (e = 0 to 3), 6,445 flops an
       engine, 805 or 806 a chain
   * - ``[32]``
     - 1
     - the top's ``dsp_clk`` flops, 463
   * - ``[35:33]``
     - 3
     - the top's ``dec_clk`` flops, 1,627, 542 or 543 a chain

Wide registers that load only with a valid row are gated with ``ICGx1``
cells behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``. The
reset synchronizers, the asynchronously cleared registers and both stages of
each pointer synchronizer are not scan flops, so no chain holds one of them.
Every instance of a reset wrapper is named ``u_reset_*``. The scan stage finds
a pointer synchronizer's second stage by following its first stage, because
flattening names the second stage after the signal it drives. The RTL ties
``scan_out`` to 0, and the flow stitches the chains.


Floorplan
=========

The plan sized both levels from first estimates, and the flow recomputes the
sizes from the synthesized area. The figures as built are set beside the
estimates. The engine's come from its placement with ``PCT_DEPTH`` at 6 (run 3
in Runs). The top's come from its first placement with an early engine view,
which is the abstract and timing model written from the engine's placed
database.

The sizes that the design now measures are the planned sizes. The engine holds
about 27,100 placed cells with ``PCT_DEPTH`` at 6, the smallest depth of its
range (run 10 in Runs), against the requirements' estimate of 24,000. The top's
own logic holds about 10,600 placed cells (run 11), against an estimate of
14,000. No function was added or removed to reach either figure. The sign-off
size check reads a planned size of 48,000 cells for the engine and 28,000 for
the top, twice each estimate, because synthesis settings alone move a count by
about half, and it allows the synthesized netlist 1.5 times that. The level
report (``make level-report``) compares the placed counts with the estimates.

.. list-table:: Planned sizes
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - Estimate
     - Measured, placed
     - Size check
   * - ``zipper_engine``
     - 24,000
     - about 27,100
     - 48,000
   * - ``zipper_decoder``, own logic
     - 14,000
     - about 10,600
     - 28,000

Engine
------

The engine core is 2:3, sized so that cells and macros fill 52% of it at
floorplan.

.. list-table:: Engine size (first estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - scan flops, about 5,000 at 0.36 um2
     - 1,830 um2
   * - other cells, about 19,000 at an assumed 0.09 um2
     - 1,710 um2
   * - eight ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 2,250 um2
   * - core area at 52%
     - 11,100 um2
   * - core, w x 1.5 w
     - about 86 x 129 um

The placed count below comes before the clock tree and hold repair, so it does
not yet hold the hold buffers. Slack is at SS with ideal clocks.

.. list-table:: Engine size as built
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Estimate
     - As built
   * - flops (``DFFHQNx1`` at synthesis)
     - about 5,000
     - 6,450
   * - clock gates (``ICGx1``)
     -
     - 96
   * - cells at synthesis, macros aside
     - about 24,000
     - 22,941
   * - area at synthesis with macros
     - 5,790 um2
     - 5,551 um2
   * - placed cells, taps and end caps aside
     -
     - 23,069 (3,853 um2)
   * - taps and end caps
     -
     - 3,363
   * - core
     - about 86 x 129 um
     - 88.128 x 131.760 um
   * - utilization at floorplan, cells and macros
     - 52%
     - 52.2%
   * - utilization placed
     -
     - 52.5%, or 53.4% with taps
   * - worst setup slack
     -
     - +92.9 ps, into the E9 registers after the veto

The die adds 2.16 um above and below the core, so that the edge rails get
their vias to the straps, and measures 88.128 x 136.080 um. A multiple of
2.16 um keeps both the rows and the banks' M4 pins on their grids.

The four banks of parity 0 stand in a row along the north edge and the four of
parity 1 along the south edge, flush with the core edge so that no short rows
form. Bank columns are ordered by bit group from west to east. Each bank's pins
are on its west edge on M4, and each gets a channel of logic on that side,
10.94 um wide as built, for its group's slice, its write data and its hold
buffers. The syndrome, decoder and veto logic sits in the 64.56 um band
between the two rows.

The banks block M1 to M4, so logic placed between two banks would have to
route its nets around the bank row through the middle band. Soft placement
blockages therefore cover the bank rows, except for a 3.24 um strip along each
bank's pin face. Repair and hold buffers can still be placed under them.

.. list-table:: Engine pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``in_valid``, ``in_start``, ``in_cfg``, ``in_data`` and ``in_flag``,
       bit 0 at the south
   * - east
     - ``out_valid``, ``out_start``, ``out_cfg``, ``out_data`` and
       ``out_flag``, in the same order as the inputs
   * - north
     - ``event_valid``, ``event_corrected``, ``event_vetoed``,
       ``event_failed``
   * - south
     - ``dec_clk`` at the centre, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

Top
---

The top core is 5:2 and is sized from the engine row. A channel is any region
free of hard objects (engines and FIFO macros), and its width is its smaller
dimension. The specification's limit is 12 um for every channel, which means
that no square more than 12 um on a side fits in the core without touching a
hard object.

The engines stand in a row with 12 um bands at the north and south edges, so
the core height is H = h + 24 um for an engine of w by h = 1.5 w. The core
width is W = 2.5 H = 3.75 w + 60 um. The row across the core holds the west
band WB, four engines, three gaps g between them and the east band EB, which
gives the width budget below::

    WB + 4 w + 3 g + EB = 3.75 w + 60
    3 g = 60 - 0.25 w - WB - EB

The engine as built is 1.544 tall to 1 wide rather than 1.5, because its die
adds the 2.16 um margins to its 2:3 core. The flow therefore uses the general
form g = (W - WB - 4 w - EB) / 3. It cuts H to whole rows, which takes the
remainder off the north band, rounds g down to the 0.432 um grid with EB set
to 8.0 um, and gives what is left to EB.

The six FIFO macros stand upright (R0 or MY, never turned by 90 degrees) in
two columns of three in the west band. A column of three is 84 um tall against
a core height of about 153 um, so the 69 um left over cannot be cut into gaps
of 12 um or less along one column. The columns are therefore staggered, so
that each gap in one column is flanked by a macro of the other, and the region
beside it is narrower than 12 um.

.. list-table:: West band across the row
   :header-rows: 1
   :widths: 40 15 15 30

   * - Item
     - Estimate
     - As built
     - Condition
   * - strip from the core edge to column A (c1)
     - 3.0 um
     - 3.024 um
     - c1 + c2 <= 3.64 um
   * - column A, R0, pins facing west
     - 8.36 um
     - 8.36 um
     -
   * - gap between the columns (c2)
     - 0.5 um
     - 0.496 um
     -
   * - column B, MY, pins facing east
     - 8.36 um
     - 8.36 um
     -
   * - strip from column B to ``u_engine0`` (c3)
     - 3.0 um
     - 3.088 um
     - c2 + c3 <= 3.64 um
   * - west band WB
     - 23.2 um
     - 23.328 um
     -

The conditions keep the region beside a gap in either column at no more than
8.36 + 3.64 = 12.0 um. As built it is 11.88 um beside a gap in column A and
11.944 um beside a gap in column B. Column A's pins face the ingress pins and
registers at the west edge, and column B's face the read side and
``u_engine0``'s inputs. The macros leave M5 to M7 free, so signals that cross
a column use those layers.

The period of each column is p = (h - 28) / 2.5. With the estimate h = 129 um
it is 40.4 um, and with the built engine (h = 136.08 um) it is 43.232 um, which
leaves a gap of 15.232 um inside each column. Measured from the core's lower
edge, column A's macros have their lower edges at 12.0, 55.248 and 98.448 um,
and column B's at 33.6, 76.848 and 120.096 um. Column A starts at the engines'
lower edge, and column B ends 0.016 um above their upper edge, after the snap
to the 0.048 um track grid.

.. list-table:: Top size
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Estimate
     - As built
   * - engine, w x h
     - 86 x 129 um
     - 88.128 x 136.080 um
   * - core height H = h + 24, in whole rows
     - 153.0 um
     - 159.84 um
   * - core width W = 2.5 H
     - 382.5 um
     - 399.6 um
   * - engine row, 4 w
     - 344.0 um
     - 352.512 um
   * - west band WB
     - 23.2 um
     - 23.328 um
   * - east band EB
     - 8.0 um
     - 8.208 um
   * - gap between engines g
     - 2.4 um
     - 5.184 um
   * - south band
     - 12.0 um
     - 12.0 um
   * - north band
     - 12.0 um
     - 11.76 um
   * - widest channel
     - 12.0 um
     - 12.0 um (the south band)

The row closes (g >= 0) for engines up to 115 um wide by the estimate, and the
stagger holds while p is at most 56 um, which is for engines up to 112 um
wide. The largest free square in the built core is 12.0 um on a side, in the
south band, so the widest channel is exactly at the specification's limit with
no margin. Every other channel is narrower.
The gaps between engines carry straight pin-to-pin routes, because the
engines' outputs and inputs are in the same order.

The top's own logic lives in the bands. The west band holds the ingress
registers, the FIFO pointers and the read side with marking, in the strips and
in the regions beside the column gaps. The north band holds the configuration
pipeline and the counters, the east band holds the egress, and the south band
holds the clock trunk and the reset pipeline.

The top's current synthesis, with the split counters and the registered resets
(run 14 in Runs), maps 8,164 cells, of which six are the FIFO macros and four
the engines, against a first estimate of 14,000 cells for the top's own logic.
It has 2,132 flops. The 2,090 scan flops are on the chains of the placed top
(run 14), 463 on ``dsp_clk`` and 1,627 on ``dec_clk``. The other 42 are the
eight reset synchronizer flops, both stages of the two 7-bit pointer
synchronizers, the four stages of the engine reset pipeline, and ``out_valid``
and ``out_type``, which clear asynchronously. The difference
from the estimate is that the top holds no logic beyond the FIFO, marking,
configuration, counters, status and egress.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``dsp_clk``, ``dsp_rst_n``, ``in_valid``, ``in_type``, ``in_data``,
       ``in_rel``, and ``dec_rst_n`` near the south corner
   * - south
     - ``dec_clk`` at the west corner, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - east
     - ``out_valid``, ``out_type``, ``out_data``
   * - north
     - none


Verification
============

The reference model is a bit-exact Python model of the code, the window, the
interleaver, the veto and the start rules, and it comes before the RTL. It
encodes streams, writes the cases in ``tests/cases/`` and gives the expected
rows, events and words. Each level has a self-checking testbench written from
this specification, and the benches insert idle cycles by their own pattern,
which must not change any result.

The engine testbench also checks that both port latencies stay fixed, that
``out_valid`` and ``event_valid`` stay low while ``rst_n`` is low, that
``out_cfg`` is 0 without ``out_start``, and that no row leaves before its
window word was written. It drives random values on the inputs that the engine
must ignore. The top testbench checks, from time 0, that ``out_valid`` is 0
from every fall of ``dec_rst_n`` through the second ``dec_clk`` edge after it
rises, and that every status reply is well formed. The engine testbench checks
from time 0 that ``out_valid``, ``out_start`` and ``event_valid`` are 0 from
every fall of ``rst_n`` through the first edge that samples it high. Its
``reset`` run holds the ingress idle for 24 cycles before each reset, and its
``reset`` run with ``traffic=1`` resets the engine with rows in flight and
corrections pending, checks that exactly the rows in flight lose their output
and event, and compares every later row with the model.

The top testbench resets in mid-traffic, with payload words leaving in the
eight ``dec_clk`` cycles before each reset. It drives rows up to a ``dec_clk``
reset. The rows still in flight then never push their words out of the
engines, so up to the words of the rows offered in the last 40 ns may be
missing before the reset, and every word that does leave is compared. Before a
``dsp_clk`` reset it holds the ingress idle for 12 ``dsp_clk`` cycles, which
empties the FIFO while the engines and the egress are still busy. The idle
cycles are needed because a row caught in the FIFO by a ``dsp_clk`` reset may
or may not be lost, depending on the clock phases, while the reference model,
which has no cycles, keeps every row. Payload words must leave while
``dsp_rst_n`` is low. The ``dsp_reset_traffic`` run resets ``dsp_clk`` with no
idle cycles, right after a row, and holds the pin low for five cycles. Its
expected output gives the payload of each stream that a reset ends once for
each count of rows, 0 to 8, that the reset may take from the FIFO, and the
counts give distinct payloads. Exactly one count must match what leaves the
egress, from the reset's old tail through the first words of the new stream.
A start on a row read before the reset, or on any row after the first row
taken after it, moves the padded word and changes the new stream's decoding,
so no count matches.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Test
     - Checks
   * - engine
     - ``workload``
     - 1,650 rows with errors back to back, then termination rows, bit exact
       at one row per cycle
   * - engine
     - ``clean``
     - error-free rows with gaps, from a first row without ``in_start``, each
       row written and passed on
   * - engine
     - ``errors``
     - designed patterns of one to five errors, all seven decisions, merged
       correction words, virtual corrections and vetoes
   * - engine
     - ``veto_off``
     - corrections through reliable bits with the veto off, then a stream with
       it on
   * - engine
     - ``bypass``
     - a bypassed stream that leaves unchanged, then a normal one
   * - engine
     - ``restart``
     - seven starts 64 to 300 rows apart, the start queue full at four marks
       with a push and a pop in one row, the old tail, and ``out_start`` and
       ``out_cfg`` of every mark
   * - engine
     - ``reset``
     - three resets with the window full, rows offered while ``rst_n`` is low,
       a row at the first edge after each, and the settings back at their
       reset values
   * - engine
     - ``reset`` with ``traffic=1``
     - three resets with rows in flight and corrections pending, the rows in
       flight cut off, and every later row bit exact
   * - engine
     - ``prestart``
     - errors located in forced groups, with the veto on and off
   * - top
     - ``workload``
     - full-rate traffic, ``FIGURE coded_gbps`` and activity for power
   * - top
     - ``clean``
     - error-free stream through all four engines
   * - top
     - ``clean`` with ``test_mode``
     - the same stream with ``test_mode = 1``, where every reset comes
       straight from its pin
   * - top
     - ``errors``
     - designed patterns, and a chain of errors that only the fourth engine
       clears
   * - top
     - ``status``
     - status requests at full rate and back to back, merged replies, and a
       request merged into a reply after a settings write
   * - top
     - ``restart``
     - restart commands in traffic, one deferred by the 64-row spacing, which
       takes the latest settings
   * - top
     - ``dsp_reset``
     - two ``dsp_clk`` resets alone in a stream while the egress is busy, the
       second within 64 rows of the last start, rows dropped while held, and a
       row at the first accepting edge
   * - top
     - ``dsp_reset_traffic``
     - four ``dsp_clk`` resets at full rate, each more than 64 rows after the
       last start, with rows in the FIFO, and each stream's payload, padded
       word included, for the rows that the reset took
   * - top
     - ``dec_reset``
     - a ``dec_clk`` reset alone with rows still arriving, after every engine
       has counted corrections, vetoes and failures and the settings were
       changed, rows dropped while held, a row at the first accepting edge, the
       first reply as the first word out, and an exact reply at the end
   * - top
     - ``config``
     - threshold, veto and bypass changes with restarts

In the CI run on ``6f2be99``, every run passes, and the top workload measures
120.002 Gb/s with ``dsp_clk`` at 937.5 MHz, whose ingress carries 120.000 Gb/s.
The mutant check catches 29 of 30 mutants over all modules and 19 of 20 in
control logic at the engine, and 30 of 30 and 19 of 20 at the top. No test
reaches the three survivors below.

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 12 34 54

   * - Level
     - Mutant
     - Why no test catches it
   * - engine
     - ``next_bank`` in the table for an entry that is not loaded
     - The value is used only by an entry that waits a second cycle, which the
       table bound rules out.
   * - engine
     - the real write enable of bank (2, 1) stuck at 1
     - It writes a slot that the next row's own real write replaces before any
       read.
   * - top
     - bit 31 of the vetoed-rows count of ``u_counter0`` stuck at 0 when the
       high half loads
     - Only 2^31 vetoed rows would set that bit, which no run reaches.

The scan shift simulation (``tests/scan``) shifts a pattern through every
chain of each level's final netlist, the one handed off, written from the
routed database with its hold cells and clock swaps, with ``scan_en`` at 1
from the first edge. The four-state reset simulation (``tests/xcheck``)
passes at both levels.

A Murphi model of the window pipeline (``make model``) checks, cycle by cycle,
that every read sees every correction it must, that the pending-correction
table never holds more than two words, and that no two accesses meet on one
bank port in one cycle. It runs at the smallest size at which requests
collide, with fewer groups and a shorter window than the design. The
project's own scripts also hold the placed engine to its floorplan and scan
targets (``make check-floorplan``) and the top floorplan to its own, including
the largest free square in the core (``make check-floorplan-top``). Both run
in CI. Flat timing across the hierarchy (``make flat-timing``) links both
levels' final netlists in sta with each level's SPEF and judges insertion delay,
skew and the egress budget. Its first run on the routed top fails skew and the
egress budget (see the run records).


RTL freeze
==========

The RTL of both levels is frozen at commit ``fc2ba74``, the last commit that
changed ``rtl/`` or the benches. The first routed runs of both levels called
for no RTL change: the engine's clock slew and spacing misses, and the top's
clock gates standing far from their registers, were mended in the flow. From
the freeze on, an RTL change needs a reason from a report, a review finding or
a failing test, and names it in its commit. Coverage runs in CI at both levels.

The egress flags and the engine reset pipeline were given an asynchronous
clear after the freeze. The gate-level run of the top from a random initial
state showed a status word at 0.372 ns, at the first ``dec_clk`` edge while
``dec_rst_n`` was low, and a failed assertion of the pending-correction table
in ``u_engine0``, whose ``rst_n`` came from pipeline registers that kept their
random start-up values until later edges.

With those clears in place, random seed 2 still failed the table assertion at
the first edge. There an engine's ``rst_n`` pin was low from time zero, so the
simulation never saw the falling edge that clears the engine's own reset
register, and the table was checked on its random start-up state. The
assertions of the table, the start queue and the bank writeback now also stop
while the engine's ``rst_n`` pin is low (commit ``2f7a39d``). The change adds no
logic. Synthesis reads the RTL without assertions and maps the engine to 22,933
cells, against 22,934 from the RTL before the change, because the new port
changes the order in which the logic is mapped.
