DCU interface
=============

The DCU is one deconvolution slice of the inspection processor. It integrates 25 detector
channels into 16-bit pixels, weights each of its 16 beams' 3x3 detector neighbourhood by
coefficients interpolated from an 8x8 grid over the scan field, and sends one 256-bit beat per
pixel period to the image packer. This note gives what is seen at the ports and in the
configuration ring, fully enough to verify the block from it. Where two requests meet on one
resource, the note gives the outcome and, where a testbench run shows it, the name of that run.
The plan gives the implementation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz; every ``s_``, ``t_`` and ``m_`` port is sampled or launched on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous to ``ring_clk``

Each reset passes a reset synchroniser that asserts as soon as its port falls and releases on
the second rising edge of its own clock after the port rises. Its output is then retimed by two
plain flip-flops on the same clock. The retimed signal is the domain's reset: every synchronous
reset, clock-gate enable and port handshake uses it, so that the logic and the ports enter and
leave reset together on a clock edge and no output changes between edges.

A domain is *in reset* while its retimed reset is asserted. For the core this starts at the
second rising ``clk`` edge after ``rst_n`` falls and ends at the fourth or fifth rising edge after
``rst_n`` rises. While the core is in reset, ``t_ready`` and ``m_valid`` are 0, ``s_`` beats are
ignored and no transfer completes. Transfers that complete at the first two edges after ``rst_n``
falls are accepted and then lost to the reset. ``rst_n`` must stay low for at least three
``clk`` cycles.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core (``rst_n``)
     - input stage, integrator, sequencer, lanes, beam sum, packer (``m_valid`` and both output
       buffers), table loader (beat count, error state, pending flag, late count), both table
       sets' valid bits, the active-set pointer (set A), the sticky flags, and the core copy of
       the configuration (slice disabled, mode 8x, tap selects 0)
     - SRAM contents (unreachable until a table is loaded again), the ring chain. A core in
       reset acknowledges every ring update at once without copying
   * - ring (``ring_rst_n``)
     - the ring's control flip-flops: the open-request state and ``ring_busy``
     - the chain's data flip-flops (configuration and status field), the core and everything
       in it. A request in flight is either completed with the chain's data or dropped, and
       never copies a mix

After a core reset, software repeats ``ring_update`` with the configuration that is still in the
chain, and the DMA starts again with the table for the next field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``s_valid``
     - 1
     - in
     - sample beat valid; no back-pressure
   * - ``s_data``
     - 300
     - in
     - channel c (0 to 24) in bits [12c+11:12c], 12-bit unsigned
   * - ``s_position``
     - 24
     - in
     - scan position {y[11:0], x[11:0]}, unsigned
   * - ``s_start``
     - 1
     - in
     - first beat of a field; read only with ``s_valid``
   * - ``t_valid``
     - 1
     - in
     - table beat valid
   * - ``t_data``
     - 128
     - in
     - one grid-point word
   * - ``t_last``
     - 1
     - in
     - last beat of a table
   * - ``t_ready``
     - 1
     - out
     - the loader takes a beat at a rising edge where ``t_valid`` and ``t_ready`` are 1
   * - ``m_valid``
     - 1
     - out
     - output beat valid; held with stable ``m_data`` until taken
   * - ``m_data``
     - 256
     - out
     - beam b's result in bits [16b+15:16b], 16-bit unsigned
   * - ``m_ready``
     - 1
     - in
     - the packer takes the beat at a rising edge where ``m_valid`` and ``m_ready`` are 1
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``
     - 1 each
     - in
     - ring data and commands, sampled at rising ``ring_clk`` edges
   * - ``ring_out``
     - 1
     - out
     - chain bit 0
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 32 each
     - in, out
     - scan chain ends; ``scan_out`` is 0 in functional mode before scan insertion

Sample stream
-------------

A beat carries one 12-bit sample per channel. Beats arrive at most two in any five consecutive
``clk`` cycles (400 MS/s). A pixel period is 8 beats in 8x mode and 16 beats in 16x mode, so an
8x period lasts at least 20 cycles.

The integrator sums each channel over the period's beats. An 8x sum is shifted left by one, so
both modes give a 16-bit pixel. The position of a period is the ``s_position`` of its first beat.

A period starts at a beat when no period is open, the slice is enabled, a valid table set is
active and the slice is *running*. The slice starts running at a beat with ``s_start`` that finds
it enabled with a valid active set, and stops running at any beat that would start a period
while it is disabled. So after ``enable`` is set, output begins with the next field start. The
oversampling mode and the active table set are latched at the period's first beat, and
``enable`` is sampled there too. An open period always runs to its end.

A beat with ``s_start`` is a field start. Table swap and late counting (below) happen at every
field start, also while the slice is disabled or has no valid set. The swap comes first, so the
running check and the period that the field-start beat opens see the newly active set, and field
N uses table N.

A table beat taken at the same edge as a field start is stored after the field start has been
handled (bench run ``table_swap``). A table whose last beat is taken at that edge is therefore
not yet pending there. The field keeps its set, or stays without one, and ``table_late`` is set.
The table is then discarded as the late one with the late count unchanged, and ``t_ready`` stays
1 (bench run ``table_swap``). A table that ends with a misplaced or missing ``t_last`` at that
edge is discarded as the late one in the same way. Where an earlier discarded table stands for
this field (below), the late count stays 0 at the field start, so a complete table ending at
that edge becomes pending and one with a misplaced or missing ``t_last`` stands for the next
field.

If a period is open at a field start, it is discarded and ``short_period`` is set, and the
field-start beat then starts a new period (bench run ``table_errors``). This holds also where the
field-start beat would have been the period's last beat.

A period is issued to the lanes when it closes. The lanes take 16 cycles per period. A period
that closes fewer than 16 cycles after the previous issued period closed is dropped whole before
its sums leave the integrator, and ``overrun`` is set. The issued period is unaffected. This
cannot happen at legal input rates. A period that closes exactly 16 cycles after the previous
one is issued, and its pixels and fractions do not disturb the last beams of the previous period
(bench run ``overrate`` for both cases, and ``workload`` at the highest legal rate).

Position to cell
----------------

For x (and likewise y), u = x * 7 is 15 bits wide. The cell is cx = u[14:12] (0 to 6) and the
fraction is fx = u[11:6]. The cell's corners are grid points (cx, cy), (cx+1, cy), (cx, cy+1)
and (cx+1, cy+1), with coefficients c00, c10, c01 and c11.

Coefficient tables
------------------

Each beam has an 8x8 grid of points. A grid-point word holds the nine coefficients of the beam's
3x3 neighbourhood, coefficient t in bits [12t+11:12t], 12-bit signed with 10 fractional bits.
Bits [127:108] are stored and never read. Tap t is row ``t / 3`` and column ``t % 3`` of the
neighbourhood.

A table is 1,024 ``t_`` beats in the order {beam[3:0], gy[2:0], gx[2:0]}, beam most significant,
with ``t_last`` on beat 1,023 and on no other beat. Point (gx, gy) of beam b is stored in bank
{gy[0], gx[0]} at address {b, gy[2:1], gx[2:1]}.

There are two table sets, A and B. The loader writes the *shadow* set, the one that is not
active.

.. list-table:: Table loading
   :header-rows: 1

   * - event
     - outcome
   * - beat 1,023 with ``t_last``, late count 0
     - the shadow set becomes pending and ``t_ready`` falls
   * - beat 1,023 with ``t_last``, late count above 0
     - the table is discarded and the late count falls by one
   * - ``t_last`` on an earlier beat
     - the table is discarded and ``table_error`` is set; the late count falls by one if above
       0, and at 0 the table stands for the next field; the next beat starts a new table
   * - beat 1,023 without ``t_last``
     - as for an early ``t_last``, and beats are discarded up to and including the next one
       with ``t_last``. If that ``t_last`` ends the next table, the next table is lost with the
       bad one, and from then on every table is discarded as late until a core reset
   * - field start, a pending set
     - the sets swap: the pending set becomes active and valid
   * - field start, no pending set
     - the active set is kept, valid or not, and ``table_late`` is set; the late count rises by
       one (saturating at 15) unless a discarded table stands for this field or no table beat
       has been taken since the core reset
   * - core reset
     - both sets invalid, set A active, no pending set, late count 0, no discarded table
       standing, no table beat taken. A table being loaded is abandoned, and the DMA sends the
       next table from its first beat (bench run ``core_reset``)

The DMA sends exactly one table per field, for the field after the one in progress. The late
count keeps the tables aligned with the fields: when table N arrives after field N has started,
field N runs with the previous table, or with none after a core reset, table N is discarded when
it completes, and table N+1 is used for field N+1 (bench run ``table_realign``). After a core
reset, a field start before the DMA's first beat owes no table, so the DMA may start over at any
time with the table for the next field, and the promise above applies to that table (bench run
``table_realign``). A beat taken at the edge that samples ``s_start`` counts as taken after that
field start. A table discarded for an error counts as the late one. Sent on time, it stands for
the next field's table: the next field start finds no pending set, keeps the active set and sets
``table_late``, but leaves the late count at 0, so the following table is used for the following
field (bench run ``table_realign``). Every field start ends this, also one that finds a pending
set, and a second discarded table before it changes nothing more.

``t_ready`` is 1 when the core is out of reset, no set is pending and no period in flight uses
the shadow set. A period is in flight from its first beat until its last SRAM read. So after a
swap, ``t_ready`` stays low until the last period of the old field has been read. A beat can be
taken again at the latest from the later of the third rising edge after the edge that samples
``s_start`` and the 19th rising edge after the edge that samples the old field's last beat.
Table writes and coefficient reads therefore never meet on one SRAM, and a table loads while the
active set is read (bench run ``table_swap``).

Arithmetic
----------

For each beam b and tap t, with corners c00, c10, c01, c11 of coefficient t, fractions fx and fy,
and p the 16-bit pixel of the channel that tap select (b, t) names:

.. list-table::
   :header-rows: 1

   * - step
     - value
     - width
   * - x interpolation
     - a = 64 c00 + fx (c10 - c00), b' = 64 c01 + fx (c11 - c01)
     - 18 bits signed
   * - y interpolation
     - c = 64 a + fy (b' - a)
     - 24 bits signed, 22 fractional bits
   * - coefficient
     - k = (c + 2^9) >> 10 (arithmetic), round half up
     - 14 bits signed, 12 fractional bits
   * - product
     - k p
     - 30 bits signed
   * - beam sum
     - s = sum of the nine products
     - 34 bits signed, 12 fractional bits
   * - result
     - s / 2^12 rounded half to even, then limited to [0, 65535]
     - 16 bits unsigned

A tap select of 25 to 31 gives a zero pixel.

Output
------

``m_valid`` rises with a complete beat and holds, with ``m_data`` stable, until ``m_ready`` is
1 at a rising edge. A beat never mixes beams of two periods. Behind the output register there is
one assembly buffer, so the packer may stall for one period without loss.

A beat that completes while the output register waits is held in the assembly buffer, and it
moves to the output register at the edge where the waiting beat is taken, so ``m_valid`` stays 1
(bench run ``backpressure``). A beat that completes at the edge where the waiting beat is taken
goes straight to the output register at that edge.

A period is dropped whole, and ``overflow`` is set, when the assembly buffer holds a complete
beat that cannot move to the output register at the 12th rising ``clk`` edge after the edge that
samples the period's last beat, that is, when ``m_valid`` is 1 and ``m_ready`` is 0 at that
edge. Beats already buffered are sent in order (bench run ``backpressure``). A core reset
discards a waiting beat with both buffers (bench run ``core_reset``).

Latency is counted in ``clk`` cycles from the rising edge that samples a period's last beat to
the rising edge at which its output beat is taken, with ``m_ready`` held at 1. It is 28 cycles
and at most 36.

Configuration ring
------------------

The ring is a 731-bit shift chain on ``ring_clk``. Chain bit 0 drives ``ring_out``. At a rising
``ring_clk`` edge:

.. list-table::
   :header-rows: 1

   * - command
     - outcome
   * - ``ring_update``, no request open
     - a request opens; the core copies bits [730:8] into its configuration and acknowledges
   * - ``ring_update``, a request open
     - ignored; ``ring_busy`` is set
   * - ``ring_capture``, also while a request is open
     - the status field, bits [7:0], is loaded from the synchronised core flags and
       ``ring_busy``; ``ring_busy`` is then cleared
   * - ``ring_shift``, no request open, no capture
     - bit i takes bit i+1, bit 730 takes ``ring_in``
   * - ``ring_shift`` while a request is open
     - ignored; ``ring_busy`` is set (bench runs ``ring`` and ``ring_reset``)
   * - ``ring_shift`` in the cycle of ``ring_update``, or with ``ring_capture``
     - the shift is ignored and ``ring_busy`` is set; the update or capture acts as above
       (bench run ``ring``)

``ring_update`` and ``ring_capture`` in one cycle both act. A capture loads the ``ring_busy`` value
from before its edge, and a command ignored at the same edge sets ``ring_busy`` again after it.
While the ring is in reset, every command is ignored without a flag, the chain holds and
``ring_out`` keeps showing bit 0. ``ring_rst_n`` must stay low for at least three ``ring_clk``
cycles, and the ring domain is in reset over the same edges, counted on ``ring_clk``, as the core
is for ``rst_n``. A ring reset that meets an open request ends it as given under Clocks and
resets, and a reset between two shifts keeps the chain's data (bench run ``ring_reset``).

A request opens at the edge that samples ``ring_update`` and closes once the core's acknowledge
has crossed back. While ``clk`` runs, a command at the third rising ``ring_clk`` edge after the
one that samples ``ring_update`` finds the request closed, also while the core is in reset
(bench run ``ring``). The ring master must hold ``ring_shift`` low for the four ``ring_clk``
cycles after ``ring_update``. The core copies the whole configuration at one ``clk`` edge, the
third or fourth rising edge after the ``ring_clk`` edge that samples ``ring_update`` (the request
passes a two-flop synchroniser), and beats sampled from that edge on see it.

.. list-table:: Chain bits
   :header-rows: 1

   * - bits
     - field
     - description
   * - [0]
     - ``overrun``
     - status: a period was dropped because the previous one was still issuing
   * - [1]
     - ``table_late``
     - status: a field started without a pending table
   * - [2]
     - ``table_error``
     - status: a table had a misplaced or missing ``t_last``
   * - [3]
     - ``short_period``
     - status: a field start discarded an open period
   * - [4]
     - ``overflow``
     - status: a period was dropped at the output
   * - [5]
     - ``ring_busy``
     - status: a ring command was ignored
   * - [6]
     - ``active_set``
     - status: 0 for set A, 1 for set B
   * - [7]
     - ``active_valid``
     - status: the active set holds a table
   * - [8]
     - ``enable``
     - configuration: the slice processes beats
   * - [9]
     - ``mode16``
     - configuration: 1 for 16x, 0 for 8x
   * - [10]
     - ``status_clear``
     - configuration: an update with this bit at 1 clears the five core flags
   * - [11+5(9b+t)+4 : 11+5(9b+t)]
     - ``tap_select[b][t]``
     - configuration: the channel (0 to 24) that beam b's tap t multiplies; 25 to 31 select zero

Flags [4:0] are sticky in the core and clear at a core reset or at an update with
``status_clear``. A flag event at the edge of such an update sets its flag. Flags [4:0], [6]
and [7] are slow levels that cross to the ring one bit at a time, so a capture shows a change two
or three ``ring_clk`` cycles late. A capture in the third cycle can show the old or the new value,
bit by bit. The chain's data flip-flops have no reset: after power-up the chain holds unknown
values until it is shifted or captured.

To write a configuration V[730:0], the master shifts 731 times with V[0] first. To read the
status, it pulses ``ring_capture`` and reads ``ring_out`` before each of the next eight shifts.

When changes apply
------------------

- Tap selects are read as beams issue. Change them with the slice disabled or between fields.
- ``mode16`` and ``enable`` are sampled at a period's first beat.
- ``status_clear`` acts once, at the copy.

An update that is copied while a period is open or issuing leaves that period's mode, table set
and enable as they were latched at its first beat. Its tap selects change at the copy edge, so
the beams issued after that edge use the new selects. A period's beams issue in ascending
order, one per ``clk`` cycle, so the new selects take a final run of the period's beams.

Scan
----

``scan_en`` is 0 in functional operation. In shift mode it is 1, both clocks run at 10 ns, every flip-flop except the
synchronisers and reset synchronisers shifts on its chain, and each clock gate is open. The 32
chains run from ``scan_in[i]`` to ``scan_out[i]``, with at most 400 flip-flops each, and each
chain stays in one clock domain. ASAP7's scan flip-flops have only an inverting output, so the data
is inverted at every stage. The chain table written by the flow gives each stage's polarity.
