=====================
Cyclades-BF interface
=====================

This document gives what is seen at the ports and registers of ``cyclades_bf`` and
``bf_quadrant``. Cycle numbers follow Cyclades-BF specification, section 4.2. A signal
presented in cycle c is stable during cycle c and sampled at the edge that ends it, and t_s
is the cycle in which an accepted strobe set is on the element pins.

1. Top-level ports
==================

Every port of ``cyclades_bf`` is listed below. A budget is the outside's share of the
period, counted from the mean arrival of the clock at the block's registers on that port, as
sign-off measures it. The earliest outside delay is 0 ns on every port. ``VDDA`` and
``VSSA`` are supply pins of the layout only.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 19 14 22

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Function
   * - ``ref_clk``
     - in
     - 1
     - clock
     - 100 ns period
     -
     - PLL reference, 10 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - synchronised
     -
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - clock
     - 40 ns period
     -
     - Ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - synchronised
     -
     - Ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
     - 1 in mode shift
   * - ``scan_clk``
     - in
     - 1
     - clock
     - 40 ns period
     -
     - Shift clock, 25 MHz
   * - ``scan_en``
     - in
     - 1
     - static
     -
     -
     - Scan enable, 1 in mode shift
   * - ``scan_in``
     - in
     - 10
     - ``scan_clk``
     - input 16 ns (shift), see below (func)
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 10
     - ``scan_clk``
     - output 16 ns (shift), see below (func)
     - last flop of its chain
     - Chain outputs, tied 0 in the RTL
   * - ``elem_data``
     - in
     - 256
     - ``conv_clk``
     - input 4.4 ns
     -
     - Element samples, section 3
   * - ``elem_valid``
     - in
     - 1
     - ``conv_clk``
     - input 4.4 ns
     -
     - Set on ``elem_data``
   * - ``elem_slot``
     - in
     - 1
     - ``conv_clk``
     - input 4.4 ns
     -
     - First set of a slot
   * - ``conv_clk``
     - out
     - 1
     - ``core_clk``
     - forwarded clock
     - follows the clock
     - Core clock to the converter interface (``scan_clk`` in mode shift)
   * - ``sum_data``
     - out
     - 32
     - ``modem_clk``
     - output 5.0 ns
     - 0
     - Sum word, I ``[31:16]``, Q ``[15:0]``
   * - ``sum_beam``
     - out
     - 1
     - ``modem_clk``
     - output 5.0 ns
     - 0
     - Beam of the word
   * - ``sum_valid``
     - out
     - 1
     - ``modem_clk``
     - output 5.0 ns
     - 0
     - Word on ``sum_data``
   * - ``sum_ready``
     - in
     - 1
     - ``modem_clk``
     - input 5.0 ns
     -
     - Modem takes the word
   * - ``modem_clk``
     - out
     - 1
     - ``core_clk``
     - forwarded clock
     - follows the clock
     - Core clock to the modem (``scan_clk`` in mode shift)
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - input 16 ns
     -
     - Ring byte
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - input 16 ns
     -
     - Byte belongs to a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - output 16 ns
     - 0
     - Ring byte
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - output 16 ns
     - 0
     - Byte belongs to a frame

``sum_*`` outputs take their reset value from the core reset and ``ring_out_*`` from the
ring reset. In mode func the even chains are timed on ``core_clk`` with 3.0 ns outside, so
that a quadrant 4 mm away still meets its own budget, and the odd chains on ``ring_clk``
with 16 ns. In mode shift every other port is budgeted at 16 ns of the 40 ns ``scan_clk``
period, and the two reset pins, which are asynchronous in mode func, reach the flops through
the test bypass. The core clock is made inside the block and leaves it on two forwarded
clocks. ``conv_clk`` on the south edge times the element bus and ``modem_clk`` on the north
edge times the sum port. Each is a tap of the core tree after the clock mux, and its edge at
the pin lies within 0.2 ns of the mean clock arrival at its interface registers, so the
budgets above count from that pin. The converter interface launches ``elem_*`` and the modem
launches ``sum_ready`` and captures ``sum_*`` on the rising edge of the clock at its pin
(Cyclades-BF integration notes).

2. Quadrant ports
=================

Every port of ``bf_quadrant`` is listed below. Quadrant q takes ``elem_data[64q+63:64q]``
of the top bus, and its element k is global element 4q + k. The budgets are those of mode
func. In mode shift both clock ports carry ``scan_clk``, and every port except ``clk``,
``ring_clk``, ``test_mode``, ``scan_en`` and ``quad_id`` is budgeted at 19 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 17 12 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Function
   * - ``clk``
     - in
     - 1
     - clock
     - 11.111 ns period
     -
     - Core clock
   * - ``ring_clk``
     - in
     - 1
     - clock
     - 40 ns period
     -
     - Ring clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - input 5.5 ns
     -
     - Synchronised core reset, re-timed by one local stage
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - input 17 ns
     -
     - Synchronised ring reset, re-timed by one local stage
   * - ``both_rst_n``
     - in
     - 1
     - ``ring_clk``
     - input 17 ns
     -
     - Both reset of the top (both pins low), synchronised on the ring clock, re-timed by
       one local stage. It clears ``MUTE``.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
     - 1 in mode shift
   * - ``scan_en``
     - in
     - 1
     - static
     -
     -
     - 1 in mode shift
   * - ``scan_in``
     - in
     - 2
     - ``clk``, ``ring_clk``
     - input 5.5 ns, 18 ns
     -
     - Chain 0 core, chain 1 ring
   * - ``scan_out``
     - out
     - 2
     - ``clk``, ``ring_clk``
     - output 5.5 ns, 24 ns
     - last flop of its chain
     - Tied 0 in the RTL
   * - ``quad_id``
     - in
     - 2
     - static
     - 11.111 ns bound
     -
     - Tied to q at the top
   * - ``elem_data``
     - in
     - 64
     - ``clk``
     - input 5.0 ns
     -
     - Element slice
   * - ``elem_valid``, ``elem_slot``
     - in
     - 1 each
     - ``clk``
     - input 5.0 ns
     -
     - As at the top
   * - ``part_data``
     - out
     - 42
     - ``clk``
     - output 6.0 ns
     - 0
     - Partial ``{I[20:0], Q[20:0]}``, section 5
   * - ``part_valid``, ``part_beam``, ``part_slot``
     - out
     - 1 each
     - ``clk``
     - output 6.0 ns
     - 0
     - Tags of the partial
   * - ``wgt_valid``, ``wgt_beam``
     - in
     - 1 each
     - ``clk``
     - input 5.5 ns
     -
     - Weight write, section 4
   * - ``wgt_elem``
     - in
     - 4
     - ``clk``
     - input 5.5 ns
     -
     - Global element 0 to 15
   * - ``wgt_data``
     - in
     - 24
     - ``clk``
     - input 5.5 ns
     -
     - Weight ``{I[11:0], Q[11:0]}``
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - input 17 ns
     -
     - Ring from the west
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - output 24 ns
     - 0
     - Ring to the east

The quadrant's budgets are derived from the top's budgets and the floorplan. Each is the
top's budget at its own pins plus the top's wiring to the quadrant's pin, at the slow corner
and about 0.45 ns per mm of buffered wire, as shown below. ``quad_id`` has no launching
clock and is bounded by one core period, without a hold check.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``elem_*``
     - input
     - 5.0 ns
     - 4.4 ns at the top's pins, 50 um of wire and a port buffer
   * - ``wgt_*``
     - input
     - 5.5 ns
     - Engine register, up to 3.6 mm along the band
   * - ``rst_n``
     - input
     - 5.5 ns
     - Top's synchroniser at the west end, up to 4 mm
   * - ``part_*``
     - output
     - 6.0 ns
     - Crossbar input register at the band centre, up to 1.8 mm
   * - ``ring_in_*``, ``ring_rst_n``, ``both_rst_n``
     - input
     - 17 ns
     - 16 ns at the top's pins and 1 ns of margin
   * - ``ring_out_*``
     - output
     - 24 ns
     - 16 ns at the top's pins and 1 ns of margin. With ``ring_in_*`` it leaves 1.3 ns
       for the hop between neighbouring nodes in one period.
   * - ``scan_in[0]``, ``scan_out[0]``
     - both
     - 5.5 ns
     - 3.0 ns at the top's west pins, up to 4 mm
   * - ``scan_in[1]``
     - input
     - 18 ns
     - 16 ns at the top's west pins, up to 4 mm
   * - ``scan_out[1]``
     - output
     - 24 ns
     - As ``ring_out_*``
   * - Every port in mode shift
     - both
     - 19 ns
     - 16 ns at the top's west pins and 3 ns for up to 4 mm of the top's wiring

A budget is counted from the mean clock arrival at the quadrant's registers on that port,
and the earliest outside delay is 0 ns on every port.

3. Element bus
==============

The converter interface presents one set of 16 elements every second cycle. ``elem_valid``
marks a set, and ``elem_slot`` marks the first set of a slot, the strobe set. ``elem_slot``
is ignored while ``elem_valid`` is 0.

A set is accepted when ``elem_valid`` is 1, the core is out of reset, and either the set
carries ``elem_slot`` or no set was accepted in the previous cycle (``NUM_CMUL`` = 4) or in
the previous three cycles (``NUM_CMUL`` = 2). A set without the strobe that arrives before
the last step of the previous set is dropped whole. Every quadrant makes the same decision
for every set.

A strobe set is always accepted and restarts the capture's steps, and the steps of the set
in progress that have not started are dropped. At ``NUM_CMUL`` = 2, where a set takes four
steps and sets come every second cycle, every other set is accepted and the phase of the
accepted sets restarts at every strobe. Every strobe therefore starts a slot, at either
phase of the stream against the core's release. There, a strobe set that comes two cycles
after the last accepted set leaves that set with its beam 0 partial only. Beam 0's
measurement includes that sample, and the channel buffer sends the slot that the strobe
closes with the words of its whole sets, followed by zero words (section 6.2).

A slot runs from its strobe set to the next accepted strobe set, exclusive. A full slot has
256 sets, which at one set every second cycle is 512 cycles (5.69 us). Sets before the
first strobe after a core reset are multiplied but not used.

4. Weight bus and arming
========================

The top writes shadow weights over a bus that all four quadrants see. The fields are listed
below.

===============  =====  ====================================================================
Signal           Width  Meaning
===============  =====  ====================================================================
``wgt_valid``    1      A write in this cycle
``wgt_beam``     1      Beam of the weight
``wgt_elem``     4      Global element 0 to 15, quadrant ``wgt_elem[3:2]``
``wgt_data``     24     Weight ``{I[11:0], Q[11:0]}``
===============  =====  ====================================================================

In every sequence the writes are on the bus in cycles t_s + 160 + 16b + e, beam 0 first and
element 0 first, one per cycle, unless the next strobe cancels them (Cyclades-BF
specification, section 5.1). The quadrant with ``quad_id`` = ``wgt_elem[3:2]`` takes the
write into its shadow set at the edge that ends the write's cycle.

Arming is per beam and kept in every quadrant from the whole bus, so no other port is
needed. A write of beam b to element 0 clears armed[b], and a write of beam b to element 15
sets it. At the edge that ends the cycle of an accepted strobe set, each beam with armed[b]
= 1 copies its shadow set into its active set and clears armed[b], both as they stood before
that edge. A beam that is not armed keeps its active set, so a strobe never swaps in weights
from two gradients. A write in the strobe cycle lands in the shadow set after the swap
decision, and a write to element 15 in that cycle arms the next swap. The mute bits staged
over the ring are applied at the same edge. The strobe set is the first one multiplied with
the new active weights and mute bits.

5. Partial bus
==============

Each quadrant drives its partial from a register at its north edge, beam 0 and beam 1 on
alternate cycles. For a set on the element pins in cycle 0 the beam 0 partial is on
``part_data`` in cycle 4 and the beam 1 partial in cycle 5 at ``NUM_CMUL`` = 4, and in cycles
5 and 7 at 2. ``part_valid`` is 1 with each partial. ``part_beam`` gives its beam, and
``part_slot`` is 1 on both partials of a strobe set. ``part_beam`` and ``part_slot`` are 0
while ``part_valid`` is 0. The four quadrants drive identical tags in every cycle, and a
difference sets ``tag_error``.

6. Sum output
=============

6.1 Port
--------

The sum port is a valid and ready interface. A word moves at a rising edge at which
``sum_valid`` and ``sum_ready`` are both 1. While ``sum_valid`` is 1 and ``sum_ready`` is 0,
``sum_data`` and ``sum_beam`` hold. The three outputs come straight from the head of a
four-entry queue, so ``sum_valid`` never depends on ``sum_ready`` in the same cycle. The
drain reads a word from the SRAMs in every cycle in which fewer than four words are read
and not yet taken by the port.

The drain sends every slot as 512 words, beams interleaved: (beam 0, word 0), (beam 1, word
0), (beam 0, word 1) and so on to (beam 1, word 255). A slot is sent once the next strobe has
closed it. With the drain idle and ``sum_ready`` at 1, word (beam 0, word 0) of a slot is on
``sum_data`` in cycle t_s + 12 at ``NUM_CMUL`` = 4, where t_s is the strobe that closes the
slot, and in cycle t_s + 14 at 2. That is 3 cycles after the SRAM write edge of beam 1's
strobe word, at both values.

At ``NUM_CMUL`` = 4 the beams produce one word per cycle together and the drain sends at
most one, so ``sum_ready`` must be 1 in every cycle of steady traffic. The drain falls one
cycle behind for every cycle in which ``sum_ready`` is 0 while a word waits, and 512 - 2n
cycles behind for every slot of n < 256 sets, which is sent whole. It catches up only while
it is idle, which happens after a slot of more than 256 sets or a pause in traffic.

6.2 Short and long slots
------------------------

A slot of fewer than 256 sets is sent with zero words after its last set, so every slot
sent has 256 words per beam. Sets beyond the 256th of a long slot are neither written nor
sent, and the sticky flag ``long_slot`` is set.

6.3 Drain behind the writer
---------------------------

At ``NUM_CMUL`` = 4 the drain can fall up to 509 cycles behind without a loss. Beyond that
the rules below decide what happens, and each event sets the sticky flag ``overflow``.

1. Collision. The writer is about to write a word of the half that the drain is sending,
   and that word comes at or after the drain's next read in the order of section 6.1. If
   the drain has read part of the half, it sends zero words for that word and every later
   word of the half, so the slot still has 256 words per beam. If it has read none of the
   half, the slot is dropped without a word sent, and the drain takes the next complete
   half. A word whose read is taken by the SRAM at the same edge as the colliding write
   counts as unread.
2. Dropped slot. One complete slot can wait while the drain sends another. If the writer
   re-enters the waiting half before the drain has started it, the waiting slot is dropped
   and never sent, and the new one waits in its place. Each dropped slot puts the drain
   512 cycles closer to the writer.

A stall of S cycles in steady traffic costs nothing up to S = 509, and from S = 510 on at
most 2 + floor((S - 510) / 512) slots. Only the first of them can be sent in part, with
zero words, and every later slot is sent whole. A stall of 510 to 1,021 cycles therefore
costs at most the unread rest of the slot being sent, as zero words, and the whole of the
next slot. Without a stall the drain reads as fast as the writer writes, so a collision can
only come before the first read, and short slots that put the drain 510 or more cycles
behind lose whole slots only. A slot of one set, or two short slots of 257 sets together
(128 and 129, for example), costs one slot.

Because a half that collides before its first read is dropped rather than filled with
zeros, the drain can never stay one cycle behind the writer's return, and no stall or slot
pattern keeps it losing slots once traffic is steady. The modem sees every slot it
receives aligned on 512 words and can count lost slots only through ``overflow``.

7. Register ring
================

The ring is 8 bits wide on ``ring_clk``. It runs from the west pins through Q0, Q1, the top
node, Q2 and Q3 to the east pins. Every node delays the ring by exactly one cycle, so
``ring_out_*`` follows ``ring_in_*`` by 5 cycles.

A frame is 6 consecutive bytes with ``ring_in_frame`` at 1, and frames are separated by at
least one idle cycle. Idle bytes have the frame bit at 0 and pass unchanged. The bytes of a
frame are listed below.

=====  ==============================================================================
Byte   Contents
=====  ==============================================================================
B0     Command: [7] write (1) or read (0), [6] acknowledge, [5:3] 0, [2:0] node
B1     Register address
B2     Data [31:24]
B3     Data [23:16]
B4     Data [15:8]
B5     Data [7:0]
=====  ==============================================================================

The node field selects the quadrant whose ``quad_id`` matches (0 to 3) or the top node (4).
Nodes 5 to 7 do not exist, and bits [5:3] are not checked. The host sends the acknowledge
bit as 0, and the addressed node sets it as it forwards B0, also for an address it does not
have.

For a read, the addressed node samples the register one ring cycle after it takes B1 and
puts the value in B2 to B5 as it forwards them. An unknown address reads 0. For a write, B2
to B5 pass unchanged, and the addressed node writes the register at the edge that ends the
cycle after the one in which it takes B5. Writes to unknown or read-only addresses are
ignored. A frame shorter than 6 bytes writes nothing. Its addressed node still sets the
acknowledge in B0 and, for a read, puts register bytes in the frame's bytes from B2 on.
Bytes after the sixth pass unchanged and are ignored.

8. Setting transfer and replay
==============================

Setting registers live in the ring domain and are copied to the core in groups. The top has
seven groups and each quadrant one, as listed below.

=====  ===============  ==================
Group  Top node         Quadrant node
=====  ===============  ==================
0      ``SIGNS``        ``MUTE``
1      ``GAIN0``
2      ``GAIN1``
3      ``LOOP_CTRL``
4      ``FORCE0``
5      ``FORCE1``
6      ``CAL_CHANNEL``
=====  ===============  ==================

A ring write to a group marks it to be sent. The ring side sends one group at a time with a
four-phase level request and acknowledge, lowest marked group first. It loads the group's
index and current value into payload registers, which have no reset and load only while
both request and acknowledge are low, raises the request, waits for the acknowledge, lowers
the request and waits for the acknowledge to fall. The core takes the payload when it sees
the request and raises its acknowledge, which it lowers when the request falls. A group
written again while in flight is marked again and sent once more, so the core always ends
with the last value written.

The core pushes status snapshots to the ring over the same handshake in the other
direction, one after the other, and loads its payload likewise only while its request and
the synchronised acknowledge are both low. A reset of the receiving side never changes data
that it has still to take. A reset of the sending side lowers the request at once, and the
sender can load a new payload before the receiver has seen the request fall. In the setting
links that load comes at a ring edge at least 40 ns after the request rose, later than the
core's capture, which follows the request by three core cycles at most. In the status link
the ring side can take the new payload, as stated in section 9.1.

The core keeps a staged and an applied copy of every group. A received value goes to the
staged copy. At every strobe, if every group has been received since the last core reset,
the applied copies take the staged ones, at the edge of Cyclades-BF specification, section
5. Settings therefore change only at a slot strobe. A setting takes effect at a strobe
whose set is on the pins at least 2 us after the end of the ring cycle of the frame's last
byte at ``ring_in``. The seven groups take about 1.7 us together.

After a core reset the core raises a replay request, once the ring side's acknowledge of
the previous replay is low. While the ring side sees the request it marks every group and
raises its acknowledge, and the core lowers the request when it sees the acknowledge. The
replay is self-timed and works for a core reset of any length. ``STATUS.settings_valid`` is 0
from the core reset until every group has been received again. It reads 1 within 3 us of
the core's release (section 11), while ``ring_rst_n`` is high.

9. Registers
============

9.1 Top node
------------

The top node is node 4. Bits outside the listed fields read 0, and writes to them are
ignored. The reset column names the reset that sets the value, and a setting register is
cleared only while both reset pins are low. The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 16 7 44 16

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - 32'h4246_0001
     -
   * - 0x01
     - ``SIGNS``
     - RW
     - [23:0] sign bit 12b + 4c + q, 1 subtracts quadrant q in channel c (0 sum, 1
       azimuth, 2 elevation) of beam b
     - both, 24'hCA0CA0
   * - 0x02
     - ``GAIN0``
     - RW
     - [31:24] kp azimuth, [23:16] ki azimuth, [15:8] kp elevation, [7:0] ki elevation,
       beam 0
     - both, 0
   * - 0x03
     - ``GAIN1``
     - RW
     - As ``GAIN0``, beam 1
     - both, 0
   * - 0x04
     - ``LOOP_CTRL``
     - RW
     - [3:0] hold, [7:4] force, each in the order {beam 1 el, beam 1 az, beam 0 el, beam 0
       az}
     - both, 0
   * - 0x05
     - ``FORCE0``
     - RW
     - [31:16] azimuth, [15:0] elevation gradient, beam 0
     - both, 0
   * - 0x06
     - ``FORCE1``
     - RW
     - As ``FORCE0``, beam 1
     - both, 0
   * - 0x07
     - ``CAL_CHANNEL``
     - RW
     - [3:0] calibration channel
     - both, 0
   * - 0x08
     - ``TABLE_ADDR``
     - RW
     - [10] table (0 steering, 1 calibration), [9] beam, [8:0] word
     - ring, 0
   * - 0x09
     - ``TABLE_DATA``
     - RW
     - [31:0] table word, section 10. Reads the last accepted word.
     - ring, 0
   * - 0x0A
     - ``PLL_CFG``
     - RW
     - [7:0] configuration of ``u_pll``, static
     - both, 0
   * - 0x0B
     - ``STATUS``
     - RO
     - See the next table
     -
   * - 0x0C
     - ``STATUS_CLEAR``
     - WO
     - Write 1 to clear sticky bit [3] and bits [8:4] of ``STATUS``. Reads 0.
     -
   * - 0x0D
     - ``GRADIENT0``
     - RO
     - [31:16] azimuth, [15:0] elevation gradient in use, beam 0
     - 0
   * - 0x0E
     - ``GRADIENT1``
     - RO
     - As ``GRADIENT0``, beam 1
     - 0

The bits of ``STATUS`` are listed below. Bits [8:4] and the gradients come from the core by
a continuous snapshot and follow a change in the core within 1 us. A ring reset sets them to
0. From its release they follow the core within 1 us again, and until then they can also show
a snapshot taken before the release. During a core reset they keep the last snapshot, except that a
snapshot in flight when the reset starts can be taken with each bit at its value before the
reset or at its reset value. The first snapshot after the reset replaces it.

A ``STATUS_CLEAR`` write clears ``table_overrun`` at the edge at which the node writes the
register. When the core is not held in reset, the bits of [8:4] that it selects read 0
within 2 us of that edge, unless their event comes again.

=====  ==================  ==========  ===================================================
Bit    Name                Kind        Set when
=====  ==================  ==========  ===================================================
0      ``pll_lock``        live        The PLL reports lock
1      ``settings_valid``  live        The core has every setting group since its reset
2      ``table_busy``      live        A table write is not yet performed, section 10
3      ``table_overrun``   sticky      A ``TABLE_DATA`` write was ignored
4      ``overflow``        sticky      The drain fell behind, section 6.3
5      ``long_slot``       sticky      A slot had more than 256 sets
6      ``zero_power`` b0   sticky      Beam 0 measured zero sum power
7      ``zero_power`` b1   sticky      Beam 1 measured zero sum power
8      ``tag_error``       sticky      The four partial tags differed
=====  ==================  ==========  ===================================================

9.2 Quadrant node
-----------------

A quadrant is node ``quad_id``. Bits outside the listed fields read 0, and writes to them
are ignored. The registers are listed below.

=====  ========  ======  ===================================  =========
Addr   Name      Access  Bits                                 Reset
=====  ========  ======  ===================================  =========
0x00   ``ID``    RO      32'h5144_0000 + ``quad_id``
0x01   ``MUTE``  RW      [3:0] mute of element k of the node  both, 0
=====  ========  ======  ===================================  =========

10. Table load
==============

The steering and calibration tables are written one word at a time over the ring and
cannot be read back. The host writes ``TABLE_ADDR`` once and then ``TABLE_DATA`` for each
word. A ``TABLE_DATA`` write is accepted when ``table_busy`` is 0. It then takes the word
and the address as they stand, increments the word field of ``TABLE_ADDR`` modulo 512 and
sends the write to the core. The calibration table uses word bits [7:0].

The core performs the write on port 0 of the addressed SRAM in the first cycle in which the
weight engine does not read that SRAM. ``table_busy`` stays 1 from the accepted write until
the core has performed it and the ring side has seen that. When the core is not held in
reset, the SRAM write is performed within 1 us and ``table_busy`` returns to 0 within 2 us
of the edge at which the top node accepts the ``TABLE_DATA`` write. A ``TABLE_DATA`` write
while ``table_busy`` is 1 is ignored, does not increment the address and sets
``table_overrun``. A host that reads ``table_busy`` as 0 before each ``TABLE_DATA`` write
never overruns.

A ``TABLE_DATA`` write that the ring side has accepted is always performed. One accepted
while the core is in reset, or caught by a core reset before it is performed, is performed
once the core clock runs, at the latest after the release, and ``table_busy`` stays 1 until
then. The command link's core side, the pending write and the table ports take the table
reset (Cyclades-BF specification, section 8), which neither ``rst_n`` alone, nor
``ring_rst_n`` alone, nor a loss of lock asserts. The only exceptions are a ring reset
before the core has taken the write, which loses it, and both pins low together before it
is performed, which discard it.

11. Resets at the ports
=======================

Each reset's effect inside the block and each reset's minimum length are given in
Cyclades-BF specification, section 8. No port accepts a transfer while the logic behind it
is in reset. The outcomes at the ports are shown below.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Reset
     - Element bus
     - Sum port
     - Ring
   * - Core alone
     - Sets are ignored.
     - ``sum_valid`` is 0, ``sum_ready`` is ignored, and words not yet sent are lost.
     - Frames pass and registers keep their values. ``settings_valid`` reads 0.
   * - Ring alone
     - Sets are processed with the applied settings.
     - Words are sent as usual.
     - Nodes send idle bytes and frames in flight are lost. Setting registers and
       ``PLL_CFG`` keep their values, and the core does not see them change.
   * - Both together
     - As core alone.
     - As core alone.
     - As ring alone, and setting registers and ``PLL_CFG`` return to their defaults.

The core reset is released at the third ``core_clk`` edge after ``rst_n`` rises, or after
the PLL lock rises if that is later, and at the fourth if the synchroniser resolves late.
The top's core logic and every quadrant are released at that same edge, and the set on the
pins in the cycle that it starts is accepted by all four quadrants. The quadrants' ring
nodes are released in the same way at the third or fourth ``ring_clk`` edge after
``ring_rst_n`` rises, and the top node no later. A frame whose B0 is on ``ring_in`` in the
cycle that starts at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, or later, is
handled.

After a core reset nothing is sent until the first slot after the reset is closed. That is
the slot from the first strobe to the second, whose first word follows the second strobe
by 12 cycles at ``NUM_CMUL`` = 4.

12. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one address or
resource, or a timing rule is broken, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two element sets closer than the acceptance spacing
     - The later set is dropped whole unless it carries the strobe. A strobe set is
       accepted, and the steps of the earlier set that have not started are dropped
       (section 3).
   * - Early strobe (slot of n < 256 sets)
     - The measurement covers n samples and is valid. The slot is sent with zero words to
       256 per beam. The new sequence starts, and the work of the old one due after the
       new strobe is dropped. At ``NUM_CMUL`` = 4 a slot of 57 sets or fewer drops the loop
       update, and a beam whose weight set was not complete at the strobe keeps its
       weights (Cyclades-BF specification, section 5.1).
   * - Strobe while a beam's weight set is being written
     - Writes due up to D cycles after the strobe still land in the shadow set. A beam
       whose element 15 lands after the swap stays armed and swaps at the next strobe,
       unless the new sequence has written its element 0 first. A set cut after element 0
       is never swapped in (Cyclades-BF specification, section 5.1).
   * - Late strobe (slot of more than 256 sets)
     - The first 256 samples are measured and sent, the rest is ignored, and ``long_slot``
       is set.
   * - Missing strobe
     - As a late strobe. Nothing more is sent until a strobe closes the slot.
   * - Zero sum power
     - The ratio is 0, ``zero_power`` of the beam is set, and the loop update of that beam
       is skipped on both axes unless forced. A strobe that comes fewer than 15 sets after
       the one that latched the measurement cancels the flag of beam 0, and fewer than 33
       that of beam 1 (``NUM_CMUL`` = 4).
   * - Ring write to a setting during a slot
     - The readback shows the new value at once. The core applies it at the first strobe
       whose set is on the pins at least 2 us after the end of the ring cycle of the
       frame's last byte at ``ring_in``. A write closer to a strobe than that takes effect
       at that strobe or a later one, at the latest at the first strobe whose set is on the
       pins at least 2 us after the end of the ring cycle of the frame's last byte at
       ``ring_in``, and the order is free.
   * - Two writes to one setting before a strobe
     - The last value written is applied.
   * - Table write and engine read on one SRAM port 0
     - The engine read goes first, and an engine read in a cycle in which a write waits
       returns the old word. The write is performed in the next cycle without an engine
       read, at most 16 cycles later. A weight set formed during a table load can combine
       old and new words, and the next sequence uses the new table.
   * - ``TABLE_DATA`` write while ``table_busy`` is 1
     - Ignored, ``TABLE_ADDR`` unchanged, ``table_overrun`` set (section 10).
   * - ``TABLE_ADDR`` write while a table write is busy
     - The write in progress keeps the address it was accepted with.
   * - ``STATUS_CLEAR`` and a sticky event in the same core cycle
     - The flag stays set.
   * - Weight write in the cycle of an accepted strobe set
     - The write lands in the shadow set after the swap decision (section 4).
   * - Channel-buffer writer reaches the drain
     - Zero words for the unread rest of the slot, ``overflow`` set (section 6.3).
   * - A slot completes while another waits for the drain
     - The waiting slot is dropped, ``overflow`` set (section 6.3).
   * - Channel-buffer writer reaches a half before its first read
     - The slot is dropped and the drain takes the next complete half, ``overflow`` set
       (section 6.3).
   * - Core reset alone in mid-traffic
     - As section 11. The settings are sent again and applied at the first strobe after the
       replay. The first slot after the reset runs on zero weights and sets ``zero_power``
       for both beams.
   * - Core reset, loss of lock or both resets during a table write
     - A core reset alone or a loss of lock leaves the write to be performed once the core
       clock runs, at the latest after the release, with ``table_busy`` at 1 until then.
       Both pins low together discard a write not yet performed (section 10).
   * - Core reset during a status snapshot transfer
     - The snapshot taken can hold each bit at its value before the reset or at its reset
       value, until the next snapshot (section 9.1).
   * - Ring reset alone in mid-traffic
     - As section 11. The core keeps running on its applied settings. A table write or
       status clear that the core has not yet taken is lost, and one it has taken is
       performed. Readback after the reset equals the settings the core applies.
   * - Element set in the first cycle after a core reset
     - Accepted by all four quadrants, or by none if it comes one cycle earlier (section
       11).
   * - Frame in the first cycle after a ring reset
     - Handled from the cycle given in section 11.
   * - Frame to a node in ring reset
     - Lost. The node sends idle bytes, so no acknowledge returns. A frame cut by the
       release of the reset reaches the later nodes shorter than 6 bytes and writes nothing
       (section 7).
   * - Loss of PLL lock while ``ring_rst_n`` is low
     - The core is held in reset while lock is low. The both reset is not asserted, so
       ``MUTE``, the top's settings and ``PLL_CFG`` keep their values (Cyclades-BF
       specification, section 8).
   * - ``PLL_CFG`` write
     - Reaches the PLL at once. If the PLL loses lock, the core is held in reset until lock
       returns, and then behaves as after a core reset.
