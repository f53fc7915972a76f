========================
Zipper Decoder Interface
========================

The decoder takes coded rows on its ingress in the ``dsp_clk`` domain and
sends decoded payload on its egress in the ``dec_clk`` domain. Configuration
rides the ingress stream as packets, and status comes back on the egress
stream as words. Neither side has backpressure. Each engine has a row
interface of its own, which also links the four engines into a chain.

Timing of the ports, the pipeline and the reset rules are fixed in the Zipper
Decoder Specification. This document lists what you see at the ports and in
the packets, and what happens when two requests meet.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - west
     - ingress clock, 937.5 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - west
     - ingress reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``dsp_clk``
     - west
     - one ingress item in this cycle
   * - ``in_type``
     - in
     - 1
     - ``dsp_clk``
     - west
     - 0 for a data row, 1 for a configuration packet
   * - ``in_data``
     - in
     - 128
     - ``dsp_clk``
     - west
     - hard bits of a data row (bit k is real bit k), or the packet fields
   * - ``in_rel``
     - in
     - 256
     - ``dsp_clk``
     - west
     - reliability of bit k in ``in_rel[2k+1:2k]``, ignored in a packet
   * - ``dec_clk``
     - in
     - 1
     -
     - south, west corner
     - decoder clock, 1.0625 GHz
   * - ``dec_rst_n``
     - in
     - 1
     - async
     - west, near the south corner
     - decoder reset, active low
   * - ``out_valid``
     - out
     - 1
     - ``dec_clk``
     - east
     - one word in this cycle
   * - ``out_type``
     - out
     - 1
     - ``dec_clk``
     - east
     - 0 for a payload word, 1 for a status word, 0 when ``out_valid`` is 0
   * - ``out_data``
     - out
     - 128
     - ``dec_clk``
     - east
     - payload or status word
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in the ``shift`` mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in the ``shift`` mode, reset synchronizers follow their pins
   * - ``scan_in``
     - in
     - 36
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     -
     - south
     - chain outputs

Bit ``8e + c`` of ``scan_in`` and ``scan_out`` is chain c of ``u_engine<e>``
(e = 0 to 3, c = 0 to 7). Bit 32 is the top's ``dsp_clk`` chain and bits 33 to
35 are the top's ``dec_clk`` chains. The RTL leaves the chains open
(``scan_out`` tied to 0), and the flow stitches them.

Ingress
-------

An ingress item is taken at each rising ``dsp_clk`` edge at which
``in_valid`` is 1, unless the ingress is held by either reset. Items offered
while it is held are dropped. Data rows take consecutive row numbers in the
engines, and configuration packets take none. A data row's flags are set on
the read side, where bit k is marked reliable when ``in_rel[2k+1:2k]`` is at
least the threshold.

Egress
------

``out_valid`` is 1 for every payload and status word. The host-side PCS must
take a word in any cycle. Payload is packed least significant bit first from
real bits 0 to 110 of each row, so the first payload bit of the first row is
``out_data[0]`` of the first word. When a stream's row 0 reaches the gearbox
and a partial word of 1 to 127 bits is waiting, that word leaves first with
zeros in its upper bits, and row 0's payload begins the next word. Status
words leave only in cycles in which no payload word is ready.


Configuration packets
=====================

A packet is an ingress item with ``in_type = 1``. Its fields are in
``in_data``. Other bits of ``in_data`` and all of ``in_rel`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Action
   * - 0
     - ``write``
     - load the settings registers from bits 9:8, 12 and 19:16
   * - 1
     - ``clear``
     - clear all twelve counters
   * - 2
     - ``restart``
     - set restart pending
   * - 3
     - ``status``
     - request a status reply
   * - 9:8
     - ``threshold``
     - reliability threshold
   * - 12
     - ``veto_enable``
     - veto enable for all four engines
   * - 19:16
     - ``bypass``
     - bit k bypasses ``u_engine<k>``

Several actions in one packet take effect in the order write, clear, restart,
status.

.. list-table:: Settings registers
   :header-rows: 1
   :widths: 18 8 10 64

   * - Register
     - Bits
     - Reset
     - Takes effect
   * - ``threshold``
     - 2
     - 3
     - from the next data row read after the packet
   * - ``veto_enable``
     - 1
     - 1
     - at the next start row, for the whole stream
   * - ``bypass``
     - 4
     - 0
     - at the next start row, for the whole stream


Status replies
==============

A reply is four words with ``out_type = 1``, one per engine, for e = 0 to 3 in
that order. All twelve counters are sampled in the cycle in which word 0
leaves. The settings fields are those in force in the cycle in which the
request is taken, so a packet that writes the settings and requests status
shows the new settings. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Content
   * - 31:0
     - corrected bits
     - counter of ``u_engine<e>``
   * - 63:32
     - vetoed rows
     - counter of ``u_engine<e>``
   * - 95:64
     - failed rows
     - counter of ``u_engine<e>``
   * - 97:96
     - e
     - engine number
   * - 105:104
     - ``threshold``
     - settings register
   * - 108
     - ``veto_enable``
     - settings register
   * - 115:112
     - ``bypass``
     - settings register

.. list-table:: Counters (each engine)
   :header-rows: 1
   :widths: 20 8 10 62

   * - Counter
     - Bits
     - Reset
     - Increment
   * - corrected bits
     - 32
     - 0
     - ``event_corrected`` of each event
   * - vetoed rows
     - 32
     - 0
     - 1 for each event with ``event_vetoed``
   * - failed rows
     - 32
     - 0
     - 1 for each event with ``event_failed``

The counters wrap at 2^32.


Engine ports
============

Every functional engine port is registered at its pin. ``dec_clk``,
``scan_en``, ``scan_in`` and ``scan_out`` are not. The stage column gives the
pipeline stage of row i in which a port is sampled or driven.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 10 9 49

   * - Port
     - Dir
     - Width
     - Edge
     - Stage
     - Function
   * - ``dec_clk``
     - in
     - 1
     - south, centre
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     -
     - reset, synchronous, active low, low for at least one edge
   * - ``in_valid``
     - in
     - 1
     - west
     - E0
     - a row in this cycle
   * - ``in_start``
     - in
     - 1
     - west
     - E0
     - the row is row 0 of a stream, read only with ``in_valid``
   * - ``in_cfg``
     - in
     - 8
     - west
     - E0
     - settings, read only with ``in_start``: bit 0 veto enable, bit 1
       bypass, bits 7:2 passed on
   * - ``in_data``
     - in
     - 128
     - west
     - E0
     - real bits, bit 0 at the south
   * - ``in_flag``
     - in
     - 128
     - west
     - E0
     - flag of each real bit, 1 for reliable
   * - ``out_valid``
     - out
     - 1
     - east
     - E3
     - row i - 255 in this cycle, only when i >= 255 since the reset
   * - ``out_start``
     - out
     - 1
     - east
     - E3
     - the row is row 0 of a stream, 0 when ``out_valid`` is 0
   * - ``out_cfg``
     - out
     - 8
     - east
     - E3
     - ``{2'b00, in_cfg[7:2]}`` of that start row with ``out_start``, else 0
   * - ``out_data``
     - out
     - 128
     - east
     - E3
     - corrected real bits, same order as ``in_data``
   * - ``out_flag``
     - out
     - 128
     - east
     - E3
     - flags as they entered, same order as ``in_flag``
   * - ``event_valid``
     - out
     - 1
     - north
     - E10
     - one event per valid row, in row order
   * - ``event_corrected``
     - out
     - 2
     - north
     - E10
     - number of bits corrected (0, 1 or 2)
   * - ``event_vetoed``
     - out
     - 1
     - north
     - E10
     - the correction was vetoed
   * - ``event_failed``
     - out
     - 1
     - north
     - E10
     - the decode failed
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     - south
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     -
     - chain outputs

The engine ignores ``in_start``, ``in_cfg``, ``in_data`` and ``in_flag`` in a
cycle in which ``in_valid`` is 0, and ``in_cfg`` on a row without
``in_start``.

``out_data`` and ``out_flag`` load only at an edge that sets ``out_valid``,
and they hold their value in every other cycle, through a reset too. A reset
does not clear them, and a row in flight when ``rst_n`` falls does not load
them. ``event_corrected``, ``event_vetoed`` and ``event_failed`` are 0
whenever ``event_valid`` is 0.

Whoever drives an engine must keep rows with ``in_start`` at least 64 rows
apart. The top does so for ``u_engine0``, and each engine passes the spacing
on. Veto enable and bypass are 1 and 0 after a reset until the first start
row.


When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Situation
     - Outcome
   * - A bank read and a write of one word in one cycle
     - The read returns the old data. The window schedule never issues this
       (Zipper Decoder Specification, section Window access, item 7).
   * - A real write and a correction word in one cycle
     - They never use the same bank, because they belong to rows of opposite
       parity (Zipper Decoder Specification, section Window access, item 5).
   * - Two errors of one row in one bit group
     - One correction word carries both bits in its mask.
   * - Two correction words of one row
     - They are written in the same cycle to two different banks.
   * - Pending-correction table full
     - This cannot happen, since at most two entries are occupied (Zipper
       Decoder Specification, section Pending-correction table).
   * - Start queue push and pop in one cycle
     - Both take effect, and the queue holds at most four marks.
   * - Configuration packet between two data rows
     - It acts in FIFO order and takes no row number, so the engines see the
       two rows as consecutive. A new threshold applies from the second row,
       and veto and bypass changes wait for the next start row.
   * - Several actions in one packet
     - They act in the order write, clear, restart, status. A reply requested
       with a clear shows the cleared counters plus later events.
   * - A clear and an event in one cycle
     - The counter ends at 0.
   * - Counter sampling and an event in one cycle
     - The order is free. The event falls in this reply or in the next.
   * - A status request while a reply is pending or leaving
     - It is merged into that reply, changes none of its fields, and gets no
       reply of its own.
   * - A status word and a payload word ready in one cycle
     - The payload word leaves, and the status word waits for a free cycle.
   * - A restart request while one is pending
     - Both make one start.
   * - A restart request fewer than 64 rows after the last start
     - It is deferred to the first data row at which 64 rows have been sent
       since the last start, that row included.
   * - A start row reaching the gearbox with a partial word waiting
     - The partial word leaves first, padded with zeros.
   * - ``in_valid`` while either reset holds the ingress
     - The item is dropped.

Resets at the ports
-------------------

Every register that drives a control output (``out_valid``, ``out_type``) or
an engine's ``rst_n`` is cleared asynchronously when its domain's reset pin is
asserted, and released through that domain's synchronizer. No output shows a
transfer while its domain is in reset. ``out_valid`` is 0 from the moment
``dec_rst_n`` falls, before any ``dec_clk`` edge, until the synchronizer has
released the egress. A ``dsp_clk`` reset alone does not stop the egress.

Because the clear is asynchronous, ``out_valid`` and ``out_type`` can fall at
any time after ``dec_rst_n`` falls, also inside the receiver's setup window
while ``out_data`` holds its word. The receiver must be reset by the same pin,
or ignore the cycle in which ``dec_rst_n`` falls. Inside the engine,
``out_valid``, ``out_start`` and ``event_valid`` fall with ``rst_n`` in the
same way, while ``out_cfg`` and the event fields clear at the next edge, so
the rules that tie those fields to their valid hold at every edge.

The first cycle in which each port accepts or shows a transfer after each
reset is given in the Zipper Decoder Specification, section First accepted
transfer. A reset never clears the FIFO macros, and both pointers return to
zero, so the FIFO is empty when both sides resume.

.. list-table:: FIFO pointers at each reset
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Write pointer (``dsp_clk``)
     - Read pointer (``dec_clk``)
   * - ``dsp_rst_n``
     - 0 from the first ``dsp_clk`` edge in reset until released
     - held at 0, reading nothing, while the reset is seen on the read side
   * - ``dec_rst_n``
     - held at 0, writing nothing, while the reset is seen on the write side
     - 0 from the first ``dec_clk`` edge in reset until released
   * - both
     - 0 until the later release has been seen
     - 0 until the later release has been seen
