hartebeest-rob specification
============================

hartebeest-rob is the completion reorder buffer of the accelerator's CXL
memory port. It takes host reads and atomics, gives each one of 128 internal
tags, sends it by an address hash to one of four channel partitions, and
returns completions in request order within each of eight streams. Snoop
writebacks from the accelerator's cache pass through it to the channels, and a
16-entry tracker holds back reads to a line until the line's writeback is
committed. The block is built in ASAP7 for ``clk_port`` at 1.0625 GHz
(0.941 ns).

What the ports and registers do is specified in the interface page
(``doc/interface.rst``). This page describes how the block does it: the
units, the pipelines, the memories, clocks, resets, modes and the physical
plan. Where the two pages meet, the interface page is the reference.

Levels and units
----------------

There are two levels. ``rob_channel`` is hardened once and placed four times
(``u_channel0`` to ``u_channel3``). ``rob_top`` holds everything else and the
five SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - rob_top
     - ``rob_request_ingress``
     - host request capture, compare-and-swap pairing, address hash, tag
       allocation, tag-table write
   * -
     - ``rob_tag_pool``
     - free map of the 128 internal tags, with tags held after a channel reset
   * -
     - ``rob_tag_state``
     - per-tag state with the release and channel-reset multiwrites, and the
       search and park pipeline (stages S1 and S2)
   * -
     - ``rob_tracker``
     - 16 writeback entries, content search with match flags, release mask
   * -
     - ``rob_dispatch``
     - per-channel command and write-beat queues, credits, re-dispatch of
       released reads
   * -
     - ``rob_stream_order``
     - eight linked lists of tags in request order
   * -
     - ``rob_return_crossbar``
     - beat capture, half-line assembly, return buffers, rotating crossbar
       into the banks, bank port registers
   * -
     - ``rob_completion``
     - head select, bank reads and forwarding, read-ahead buffer, completion
       output
   * -
     - ``rob_config_node``
     - ring node with the top's registers
   * -
     - ``rob_bank`` (x4), ``rob_tag_table``
     - wrappers of ``fakeram7_64x256`` and ``fakeregfile_128x64``
   * - rob_channel
     - ``rob_channel_ingress``
     - top-facing command, write-beat, return and acknowledge registers,
       credit return
   * -
     - ``rob_cdc_fifo`` (x4)
     - command, write-data, return and acknowledge crossings
   * -
     - ``rob_channel_scheduler``
     - controller command issue, write buffer, same-line ordering, drain after
       a port reset
   * -
     - ``rob_atomic_unit``
     - four atomic slots, 64-bit fetch-and-op and compare-and-swap
   * -
     - ``rob_channel_return``
     - read-beat capture and steering, atomic old value, acknowledge steering
   * -
     - ``rob_config_node``
     - ring node with the channel's registers

The common wrappers ``rob_clock_mux``, ``rob_clock_gate``, ``rob_sync`` (two
flip-flop synchronizer) and ``rob_reset_sync`` stand at both levels.

The sizing parameter is ``CROSSING_DEPTH`` of ``rob_channel``, the depth in
entries of each crossing FIFO. Every even value from 6 to 12 works, with the
same throughput. Its value is set from the first synthesis (see "Sizes").

Normal operation
----------------

Reads
~~~~~

``rob_request_ingress`` registers each request transfer. A request is taken
when a free tag is waiting in the tag pool's output register and stage S1 can
move; ``host_req_ready`` is computed from registers only. The pool offers the
lowest free tag of each quarter of the tags, and a tag counts as allocated
from the cycle after it is first offered. At acceptance the
request's line, host tag, word and opcode are written into the tag table at
the new tag's row, the tag is appended to its stream's list, and its tag
state is written (stream, channel, atomic flag). A request with a reserved
opcode is marked complete with an error at acceptance and goes no further.

The channel is the XOR fold of the line address given on the interface page.

The tracker keeps the entries of each line in allocation order. A new entry
follows the youngest valid entry of its line, and an entry that follows
another is released only after that one, so an acknowledge that arrives
before the acknowledge of an older writeback to the same line is kept until
then. The release of the youngest entry of a line therefore means that every
older entry of the line has been released. A new entry joins this order one
cycle after it is taken. A read that reaches S1 in that cycle was accepted
before the writeback's first beat, so it need not wait for it.

Stage S1 compares the line with the tracker entries in the request's first
cycle there and latches one flag for each match. A read matches only the
youngest valid entry of its line, and an atomic matches every valid entry of
its line. The flags are kept while S1 holds, so writebacks taken while a
request waits in S1 are not waited for. Stage S2 sends the read to its
channel's command queue if no flag is left, and otherwise parks it in
``rob_tag_state`` with the index of the flagged entry. Every release in flight
clears its flags before S2 decides: the release mask of a cycle is applied to
the flags that S1 latches or keeps in that cycle and to the flags that S2
reads in that cycle, and the same mask clears tracker entries and wakes parked
tags at the end of that cycle. While S2 holds (its command queue is full, or
an atomic waits), it writes its masked flags back every cycle. S2 also holds
while a writeback's last beat at the head of the tracker's path claims the
same command queue. A read can therefore never park on an entry whose release
it has already passed.

A parked read is woken when its entry is released, and by then every
writeback to its line that it found has been acknowledged. Woken reads go
back through S1 and S2 (re-dispatch), before new requests and lowest tag
first, with the line read from the tag table. They are not searched again,
so writebacks to the line that arrive after the read never hold it. A read
waits only for the writebacks to its line that the tracker holds when the
read first reaches S1, which include every writeback accepted in the same
cycle as the read or earlier.

Order is fixed at acceptance, when the tag joins its stream. Dispatch and
channel order are free.

Returns
~~~~~~~

Each partition sends up to one 128-bit beat per ``clk_port`` cycle, with its
tag, beat index and a last flag. The top takes every beat. Two beats make a
half-line: beats 0 and 1 are half 0, beats 2 and 3 are half 1. An atomic's
single beat is half 0 with its upper 128 bits zero.

Half ``h`` of tag ``T`` is stored in bank ``2*T[0] + h`` at row ``T[6:1]``.
Each bank has one port register (chip enable, write enable, row and data)
next to its pins, loaded at each edge with a write or a read and sampled by
the SRAM at the next edge.

Bank writes use a rotating crossbar: in cycle ``c`` partition ``p`` owns bank
``(p + c) mod 4``. Each partition has a return buffer of four half-lines. In
each cycle the oldest entry of the owner's buffer that belongs in the owned
bank is moved into that bank's port register, unless a completion read takes
the bank (see "Completions"). A partition thus meets every bank once in four
cycles and can drain more than the 0.75 beat per ``clk_port`` cycle that its
controller delivers.

Returns never stall, and return space is reserved by the tag itself: every
tag owns its line in the banks from acceptance until its completion is
taken. The crossing FIFOs only match rates.

A line is complete when its last beat is in the top's capture register. The
tag's complete flag is set at the next edge.

Completions
~~~~~~~~~~~

``rob_stream_order`` keeps, for each stream, a linked list of tags in
acceptance order, with head and tail registers and one link register per tag.
The second tag of each list has a register of its own, so a pop moves it up
at once, and its successor is looked up in the following cycle. An accepted
tag joins its list one cycle after acceptance. A new head is shown one cycle
before it becomes valid, because the completion decodes the heads into
registers.

A stream is ready when its head tag's complete flag is set. The complete flag
of a tag is kept in ``rob_tag_state`` and set by the last beat, by the
channel-reset multiwrite or at acceptance for an error, so a line that
completed before it became head is never missed, whichever tag it follows.

``rob_completion`` picks a ready stream by round robin, pops its head and
gives the line a slot of its read-ahead buffer (two lines, four half-lines).
Streams whose head line is settled are picked first, and the others only when
no settled stream is ready. A line is settled when both its halves have been
written to their banks, when its single half (an atomic's) has been written,
or when it completes with an error. The flag is looked up together with the
decoded head, from the written flags of the cycle before. A line that is
still in a return buffer can wait several turns for its bank, and would hold
a read-ahead slot all that time.

Two fetchers, one for each half, then fill the slot:

- A half that has been written (its bank port register has held it) is read
  from its bank.
- A half that has not been written yet waits in the slot and is taken from
  its bank's port register in the cycle in which that register holds it. If
  its half-line register is still taken in that cycle, it is read from the
  bank instead, which stores it at the edge that loads the read. It is never
  read from the bank earlier.
- An error completion or the missing half of an atomic needs no fetch.

A bank read that meets a write of the owner partition in the same cycle loses
the first time. After one loss it wins, unless the owner's return buffer
holds more than two half-lines, in which case the write still wins. With that
rule a return buffer never holds more than four half-lines.

Completion beats leave through a two-entry output buffer, the port register
and a skid register behind it. The unit pushes a beat while the skid register
is empty, so ``host_cpl_ready`` only decides whether the port register loads.
Half 0 goes out before half 1 (one beat for an atomic or an error). The host
tag comes from the tag table, read when the line is granted. The tag is freed
in the cycle after its last beat is taken.

Latency of a conflict-free read at the head of its stream, in ``clk_port``
edges from the edge that takes its last beat into the top:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - last beat in the capture register
   * - 1
     - half-line in the return buffer; complete flag set
   * - 2
     - stream granted; read-ahead slot given; tag-table read address registered
   * - 3
     - half 0 read: bank port register loaded (or the half taken from a port register)
   * - 4
     - SRAM read; read data taken into the read-ahead slot at the end of the cycle
   * - 5
     - first completion beat valid at the port

Half 1 of such a read is usually still in its return buffer at edge 2, and
is taken from its bank's port register when its partition's turn at that bank
comes. Only the second beat waits for it. The bound is seven edges.

Atomics
~~~~~~~

Atomics are searched in the tracker like reads. An atomic that matches an
entry holds stage S2, and with it the request port, until every matching
entry is released; it never parks, because the tag table has no room for its
operands. The operand (128 bits for a compare-and-swap: compare value in bits
63:0, swap value in 127:64) travels in the command to the partition.

In the partition, ``rob_atomic_unit`` holds up to four atomics. Each reads its
line, computes on the addressed 64-bit word, writes the line back with a mask
on that word's eight bytes, and returns the old value as a single beat.
Commands behind an atomic to the same line wait in the partition until the
atomic's write has been issued.

Writebacks
~~~~~~~~~~

A writeback takes a free tracker entry at its first beat. Its beats go to the
channel's write-beat queue as they arrive, and its write command follows the
fourth beat into the command queue, so beats and commands stay in the same
order. The tracker's path between the port and the queues holds three beats,
enough for one beat per cycle, and each write-beat queue holds one writeback,
so that a channel waiting for write-data credit holds no beat in the path. The entry is held until the controller's acknowledge crosses back and
the entry ahead of it in its line's order is released.

Up to four acknowledges arrive in one cycle, one from each partition. They
are registered next to ``rob_tag_state`` and form a 16-bit release mask. The
release is a content search over the 128 tag states, each parked tag
comparing its wait index with the mask, and a multiwrite that clears the
parked flag of every match and sets its re-dispatch flag. This is the search
and multiwrite of the reference document on associative processing ("An
Associative Parallel Processor", the sections on content search and
multiwrite).

The channel partition
~~~~~~~~~~~~~~~~~~~~~

The partition's ``clk_port`` half registers every signal from the top and
pushes commands and write beats into their crossing FIFOs. It returns one
credit to the top for each entry freed in each of these FIFOs, and
``CROSSING_DEPTH`` credits of each kind after each of its resets, one per
cycle. They start eight cycles after the partition's synchronized reset
ends, so the first credit is high from the eleventh ``clk_port`` edge after
the reset pin rises, or the twelfth if the synchronizer misses the first
edge. The top sends a command or a beat only with a credit in hand.

Every port toward the top is on ``clk_port``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Fields
   * - ``top_cmd_valid``
     - 1
     - in
     - a command, sent only with a command credit
   * - ``top_cmd_kind``
     - 2
     - in
     - 0 read, 1 writeback, 2 atomic
   * - ``top_cmd_line``
     - 40
     - in
     - line address
   * - ``top_cmd_tag``
     - 7
     - in
     - internal tag of a read or an atomic, or the tracker entry of a
       writeback in bits 3:0 with bits 6:4 zero
   * - ``top_cmd_op``
     - 4
     - in
     - atomic opcode (0x1 to 0xA, as on the host port)
   * - ``top_cmd_word``
     - 3
     - in
     - 64-bit word of an atomic within its line
   * - ``top_cmd_operand``
     - 128
     - in
     - atomic operand in bits 63:0 and again in 127:64, or for a
       compare-and-swap the compare value in bits 63:0 and the swap value in
       127:64
   * - ``top_cmd_credit``
     - 1
     - out
     - one command credit in each cycle in which it is high
   * - ``top_wdata_valid``
     - 1
     - in
     - a writeback beat, sent only with a write-data credit
   * - ``top_wdata_data``
     - 128
     - in
     - beat data, the four beats of each writeback in line order
   * - ``top_wdata_credit``
     - 1
     - out
     - one write-data credit in each cycle in which it is high
   * - ``top_ret_valid``
     - 1
     - out
     - a return beat, taken by the top without a ready
   * - ``top_ret_tag``
     - 7
     - out
     - internal tag of the read or atomic
   * - ``top_ret_beat``
     - 2
     - out
     - beat index in the line, 0 for an atomic
   * - ``top_ret_last``
     - 1
     - out
     - last beat of a line, and set on an atomic's single beat
   * - ``top_ret_data``
     - 128
     - out
     - line data, or an atomic's old value in bits 63:0 with bits 127:64 zero
   * - ``top_wack_valid``
     - 1
     - out
     - a writeback's write is acknowledged
   * - ``top_wack_entry``
     - 4
     - out
     - tracker entry of that writeback
   * - ``top_ret_idle``
     - 1
     - out
     - high in every cycle in which ``top_ret_valid`` is low, which means that
       no beat waits on the ``clk_port`` side of the return path, and low
       during the partition's ``clk_port`` reset

A read and an atomic each take one command. A writeback's command enters the
top's command queue together with its fourth beat, but commands and beats
travel on credits of their own, so the command can reach the partition
before its beats. The partition issues it once the four beats are in its
write buffer.

The ``clk_mc`` half takes commands in queue order. A read is issued when the
controller is ready. A writeback's four beats are first moved into a write
buffer in the ``clk_mc`` half, then its command is issued and the beats
follow. An atomic takes a free slot of the atomic unit and issues a read.
A command whose line matches an atomic that has not issued its write waits,
and so does every command behind it.

Read beats are steered by identifier: line reads go to the return FIFO with
their tag and beat index, and atomic reads to their slot. The atomic unit
then issues its masked write (ahead of queued commands). Acknowledges of
writebacks go to the acknowledge FIFO. The acknowledge of an atomic write
releases the slot's old value, which is put into the return FIFO in a cycle
without a read beat, and the slot is freed after that. An old value thus
never leaves the partition before its write is acknowledged.

The return path has no ready. It takes a beat at a ``clk_mc`` edge ``M``,
writes it into the return FIFO at the next ``clk_mc`` edge, and the top
captures it at the third ``clk_port`` edge after the first ``clk_port``
edge that follows that write (two synchronizer edges, one FIFO read into the
output register, one boundary register at the top). The FIFO is read as soon
as it is not empty, and the read side is faster than the write side, so the
FIFO never holds more than four beats at depth 6.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
     - Ports used
   * - ``u_bank0`` to ``u_bank3``
     - fakeram7_64x256
     - 33.25 x 46.8
     - returned half-lines, by tag and half
     - one port: return writes and completion reads
   * - ``u_tag_table``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - line (bits 39:0), host tag (55:40), word (58:56), opcode (62:59)
     - write at acceptance; read at completion and re-dispatch

Every macro has a 218 ps access, 50 ps setup and 50 ps hold and only a typical
timing view, so figures on their paths are estimates and take a 10% derate.
The kit ships no usable model for either macro. ``rtl/models/`` holds the
project's own, which the wrappers instantiate. Neither has a GDS, so both are
black boxes in the layout decks.

The tag table's read port is shared: a completion read wins over a
re-dispatch read in the same cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Partition port
     - Period
     - Reaches
   * - ``clk_port``
     - ``clk_port``, upper edge
     - ``clk_port``, upper edge
     - 0.941 ns
     - the top and each partition's top-facing half
   * - ``clk_mc0`` to ``clk_mc3``
     - ``clk_mc0`` to ``clk_mc3``, bottom edge
     - ``clk_mc``, bottom edge
     - 1.25 ns
     - one partition's controller-facing half
   * - ``clk_ring``
     - ``clk_ring``
     - ``clk_ring``
     - 10 ns
     - ring nodes
   * - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every flip-flop in shift mode

The functional clocks are asynchronous to each other. Each level muxes each of
the clocks it uses with ``scan_clk`` (``rob_clock_mux``, select
``scan_mode``). The top muxes ``clk_port`` and ``clk_ring`` and passes its
muxed ``clk_port`` to the partitions, so that one tree at the top reaches the
partitions' clock pins. The top has no ``clk_mc`` flip-flops, so it passes
``clk_mc0`` to ``clk_mc3`` straight to the partitions.

Setup uncertainty is 28 ps on ``clk_port``, ``clk_ring`` and ``scan_clk`` and
35 ps on ``clk_mc``; hold uncertainty is 8 ps.

Every crossing between clocks goes through ``rob_sync`` (single bits and Gray
pointers), ``rob_cdc_fifo`` (data, qualified by synchronized Gray pointers)
or ``rob_reset_sync``. The constraints bound each crossing by a maximum delay
of one period of the faster clock.

Resets
------

Each reset pin is active low and asynchronous. Each level synchronizes its own
resets into each clock domain that needs them with ``rob_reset_sync`` (two
flip-flops, synchronous assertion and release), and every register uses the
synchronized reset synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. Wide data registers that are always written before they
are read have no reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized into
     - What a reset of this domain alone does
   * - ``rst_port_n``
     - ``clk_port`` at the top and in each partition; ``clk_mc`` in each
       partition
     - Clears the whole top and each partition's ``clk_port`` half, and the
       command, write-data, return and acknowledge FIFOs. Each partition's
       ``clk_mc`` half drops the commands that it has not issued, keeps up to
       two issued commands (command register and skid register) offered until
       the controller takes them, finishes the write burst of every issued
       write and enters drain: it issues nothing until every read, write
       and atomic issued before the reset has been answered, and discards those
       answers. An atomic that holds a slot finishes its read-modify-write,
       and its old value is discarded. Which answers DROPPED counts is given
       on the interface page.
   * - ``rst_mcK_n``
     - ``clk_mc`` and ``clk_port`` in partition ``K``; ``clk_port`` at the top
     - Clears partition ``K`` entirely, including its FIFOs. At the top it
       clears channel ``K``'s queues, credits and return pipeline, completes
       every tag outstanding on ``K`` with an error, drops writebacks to
       ``K`` and releases their tracker entries. The multiwrite clears the
       parked and re-dispatch flags of every tag it completes, and the flush
       wins over an atomic held in S2. The top keeps this channel
       flush for eight cycles after its synchronized reset ends, so that
       requests already in S1, S2 and the re-dispatch pipeline are flushed
       too. These stages and the request slots drop a request from the cycle
       after its channel's flush starts, and a request accepted in the last
       cycle of a flush fails. A request that is in the input registers in
       any cycle of its channel's flush is marked there, and fails when it
       is accepted, as a reserved opcode does, even if the flush has ended
       by then. Errored tags rejoin the free map once partition ``K`` reports its
       return path empty (``top_ret_idle``) after the flush.
   * - ``rst_ring_n``
     - ``clk_ring`` at both levels
     - Returns the ring registers to their reset values.

Minimum lengths. A reset must reach each domain that it clears and hold it
long enough for both sides of every FIFO it clears to be in reset at the same
time. A two-flip-flop synchronizer asserts at most three cycles of its clock
after the pin falls and releases at most three cycles after it rises, so both
sides overlap when the pin is low for more than three periods of the slowest
clock involved. For ``rst_port_n`` and ``rst_mcK_n`` that clock is
``clk_mc`` (1.25 ns): 3.75 ns, and one more cycle for the synchronous clear
gives 5 ns. The specified minimum is twice that, 10 ns. ``rst_ring_n`` reaches
only ``clk_ring``: four periods, 40 ns. The request pipeline at the top needs
no longer reset, because the channel flush runs on for eight cycles.

After a reset ends, the partition waits eight cycles before it returns its
credits, so a top whose synchronizer releases one cycle later loses none.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift; every flip-flop on ``scan_clk``

Scan chains are stitched in the layout, after a first global placement, so
that each chain follows the cells' places. Every flip-flop is a scan flop
(``SDFH``, which has only an inverted output, so each flop inverts the
chain's data). The flops are grouped by the clock tree that reaches them,
each tree's flops are ordered by place, and the order is cut into chains of
equal length. A ``DLLx1`` lockup latch, clocked from the tree being left,
stands wherever a chain passes to another tree, and no chain ends on a
synchronizer's first stage. ``scan_enable`` reaches every scan flop and
clock gate through a buffer tree. At the top, once the clock tree stands,
each run of a chain between latches is ordered again by leaf buffer and then
by place, with the same flops, latches and lengths, so that a scan hop
rarely crosses from one leaf to another.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops by tree
     - Length
     - Lockup latches
   * - ``rob_channel``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk_port`` 3,729, ``clk_mc`` 4,551, ``clk_ring`` 63
     - 2,085 or 2,086
     - 2
   * - ``rob_top``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk_port`` 18,081, ``clk_ring`` 63
     - 4,536
     - 1

Chains 4k+4 to 4k+7 of the top are the four chains of partition ``k``,
wired from ``scan_in[4k+7:4k+4]`` to ``scan_out[4k+7:4k+4]``. The layout
writes each level's chains, with length, latches and inversions, to
``scan_chains.txt`` beside its stage databases, and the scan shift
simulation (``make scan-shift-check``) drives a pattern through every chain
of the final netlists and checks it at ``scan_out``.

Physical plan
-------------

The die is 348 x 214.24 um, set from the routed partition and the routes
that must pass beside the keep-out (runs r06 and r07). The four partitions
abut the bottom edge in channel order, each 77.6 x 108.3 um (58%
utilization in the routed partition at ``CROSSING_DEPTH`` 10, 1.4 times as
tall as wide), 11.79 um apart, with ``mc_*`` and ``clk_mc`` pins on their
bottom edge over the matching ``mcK_*`` and ``clk_mcK`` die pins, ``top_*``
pins on their upper edge, ``ring_in`` on the left and ``ring_out`` on the
right. A die pin that lies on a partition pin feeds nothing else. The
partition's ``rst_mc_n`` pin is therefore at the left end of its upper edge,
because the top's own synchronizer needs the same reset: each ``rst_mcK_n``
die pin stands on the lower edge inside the channel left of its partition
(``rst_mc0_n`` in the channel right of ``u_channel0``), and its route runs up
the channel to both. The partition's ``scan_clk`` pin stands beside
``clk_port`` in the middle of the upper edge.
Inside a partition the ``clk_mc`` half lies below the crossing FIFOs and the
``clk_port`` half above them.

Above the partitions a strip of rows holds their capture and dispatch
registers. The four banks stand in a row above that strip, in facing pairs
(``u_bank0`` R180, ``u_bank1`` MX, ``u_bank2`` R180, ``u_bank3`` MX) so that
each pair's pins face a shared logic column with its crossbar and port
registers. The banks stand upside down because the macro has its read data
pins in the lowest quarter of its pin edge: turned, the read data leaves at
the top toward the completion unit and the write data enters below the
middle, from the crossbar. Upright, the read data ran down the column into
the strip above ``u_channel2`` first, which overflowed global routing there
(run r16). ``u_tag_table`` sits near the request ingress. The completion unit
lies between the banks and the upper edge. The thermal sensor keep-out, 25 x
25 um with no cells and no routing on M1 to M5, sits right of center between
the banks and the upper edge, over ``u_bank3``. Over ``u_bank2`` it stood
where the read data of the four banks meet on their way to the completion
unit (run r16). The top's wires cross it on M6 and M7, except over a 6 x 6
um access square in its middle that stays free of the block's wires on M6
and M7 as well (see the integration notes). Host and writeback pins take the
upper edge (requests and writebacks left of the middle, completions right of
the keep-out), ``clk_port`` near the middle of that
edge, ``ring_in`` at the upper left and ``ring_out`` at the upper right.

Power grid: ASAP7's M1 and M2 rails, M5 and M6 straps in the partition with
its supply pins on M6, and M7 straps at the top joined to the partitions' M6
and to M5 straps over the SRAMs' M4 supply pins. The 3% static drop is split
as 2% at the top and 1% in the partition, with 3 mW for each bank and 1.5 mW
for the tag table. Signal routing stops at M6 in the partition and at M7 at
the top.

Clock trees
~~~~~~~~~~~

Each functional clock of the partition has one tree, built from the output
of its ``rob_clock_mux``, and ``scan_clk`` reaches the same trees through
the muxes. The three muxes stand side by side at the ``clk_port`` pin, so
that ``scan_clk`` arrives at every tree over the same wire and shift mode
sees almost no skew between trees. ``clk_mc`` pays for this with a 100 um
run from its pin on the lower edge, which puts its insertion near 290 ps at
SS, inside its 350 ps limit. The trees are built from SLVT ``BUFx12``,
``BUFx8`` and ``BUFx4``, with clock wires estimated on M5 and a skew bound of
40 ps. ``clk_port`` then reaches the partition's registers in about 210 ps at
SS and 130 ps at FF, and the registers on port paths lie within 10 ps of the
mean arrival from which the port budgets count.

After the tree, and again after global routing, repair reads the
constraints in both modes at the slow and fast corners, so that shift-mode
hold is repaired as well. Hold is repaired to 5 ps everywhere and to 20 ps on
the ``top_`` and ``mc_`` ports, because the top's tree and the partition's
tree differ in latency across corners.

At the top, one ``clk_port`` tree of LVT buffers starts at the scan mux,
which is placed in the middle of the registers, with clock wires estimated
on M5. The memories and partitions are taken off the net while the tree is
built, because the tree builder would otherwise give them a macro tree of
their own, and each of their clock pins then gets a tap buffer. Every memory
pin is tapped from the tree net that brings its clock 60 ps ahead of the
registers that drive its inputs, which covers its 50 ps input hold. The
partitions are fed from the root through one feed buffer, and the register
tree is delayed one root buffer at a time until the partitions' pins lead
the registers by the partition's own tree latency (200 ps at SS). The
partitions' ``scan_clk`` pins, which the netlist joins to the die pin, get a
feed buffer of their own at the root and a tap buffer each, and the feed is
delayed one buffer at a time until, in shift mode, they meet the partitions'
``clk_port`` pins within 10 ps. Each partition then keeps its place in the
top's tree in both modes. After the tree, the top's chains are reordered by
clock leaf, so that most scan hops launch and capture on one leaf buffer.
Repair after the tree and after global routing sees both modes at both
corners. The stock
design repair after global routing is left off, because it buffered nets over
the partitions against crosstalk until global routing overflowed. Signal
routing uses M2 to M7. Over the banks and the keep-out only M6 crosses the
die, so the band above the banks is 40 um tall. The channel ports join their
partition pins by overlap at the die's lower edge, are lifted while the
router runs, and are put back before fill.

Sizes
-----

The requirements estimate 24,000 placed cells per partition and 15,500 at the
top. Placed cells run 15 to 20% above synthesized cells once the clock tree,
repair and hold buffers are in. ``CROSSING_DEPTH`` was set from the first
synthesis so that placed cells per partition come nearest 24,000 (run r01 in
``runs/``).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed cells (run r03, before the clock tree)
     - Routed cells (runs r05, r07)
     - Planned placed cells
   * - rob_channel at ``CROSSING_DEPTH`` 10
     - 19,744
     - 8,343
     - 22,266
     - 25,289
     - 24,000
   * - rob_top, partitions excluded
     - 55,611
     - 18,146
     - 69,656
     - 75,571
     - 78,000 (corrected from 15,500)

The top's planned size is corrected to 78,000 placed cells (69,656 before the clock tree, plus about 10% for the tree and hold buffers), because the
first synthesis showed that the estimate of 15,500 left out most of the
storage the plan itself calls for: 4,096 flops of return buffers (four
half-lines for each partition, see case C1 of the review), about 1,800 flops
of per-tag state and 900 of stream links, the read-ahead and bank port
registers (about 2,100), and the command and write-beat queues with their
boundary registers toward the partitions (about 4,000). Nothing was padded
or cut to move the count. The sign-off's size check takes the corrected
78,000 as its ceiling. The read fix of release 1.2 added 2,463 synthesized
cells and 162 flops to the top (58,025 and 18,308), most of them the 16
line compares that place a new writeback in its line's order.

The main margins are these. The partition's core is sized from its
synthesized area so that it lands at 58% once routed, after scan swap, taps,
the clock trees and the hold and port buffers, which add about 32% to the
cell area. The top's die is 348 x 214.24 um: four
partitions of 77.6 um with three 11.79 um channels take 346 um, and the band
above them holds the banks, their logic columns and the 25 x 25 um keep-out,
with 40 um above the banks for the routes that cross the die there.
The partition's ``top_*`` ports get half of the ``clk_port`` period each
side (470 ps), and its ``mc_*`` ports the top's 560 ps plus 25 ps for the top's
port buffer and wire (``doc/constraints.rst``).

RTL freeze
----------

The RTL is frozen at commit ``f0fe834``, after the changes that the scan
chains, the clock trees, routing and the sign-off runs called for: control
flags of the completion port that were unknown after reset, requests that
waited through a channel reset, and a decode that spread unknown values in
four-state simulation. Coverage over all testbench runs is 99.9% of lines and
99.6% of branches. A later RTL change needs a reason from a report, a review
or a failing test, and is recorded in ``runs/``.
