Interface of hartebeest-rob
===========================

This page specifies everything that can be seen at the ports of ``rob_top``
and at its configuration registers. A testbench can be written from it alone.
The internal structure is in the specification (``doc/specification.rst``).

All functional ports except the ring and the channel ports are synchronous to
``clk_port``. Channel ``K`` ports (prefix ``mcK_``) are synchronous to
``clk_mcK``, and the ring ports to ``clk_ring``. A transfer on a valid/ready
interface takes place on a rising clock edge at which both are high. An
interface without ready transfers at every edge where valid is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_port``
     - in
     - host, cache and top clock, 1.0625 GHz (0.941 ns)
   * - ``clk_mc0`` to ``clk_mc3``
     - in
     - channel controller clocks, 800 MHz (1.25 ns), asynchronous to every other clock
   * - ``clk_ring``
     - in
     - configuration ring clock, 100 MHz (10 ns), asynchronous
   * - ``scan_clk``
     - in
     - scan shift clock, 100 MHz, used only when ``scan_mode`` is 1
   * - ``rst_port_n``
     - in
     - port reset, active low, asynchronous
   * - ``rst_mc0_n`` to ``rst_mc3_n``
     - in
     - channel resets, active low, asynchronous; also the reset of the channel's controller
   * - ``rst_ring_n``
     - in
     - ring reset, active low, asynchronous

Every reset is synchronized inside the block, so both edges of a reset pin may
come at any time. A reset must be held low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run while it is low
   * - ``rst_port_n``
     - 10 ns
     - ``clk_port`` and ``clk_mc0`` to ``clk_mc3``
   * - ``rst_mcK_n``
     - 10 ns
     - ``clk_port`` and ``clk_mcK``
   * - ``rst_ring_n``
     - 40 ns
     - ``clk_ring``

The derivation is in the specification under "Resets". Every port that
accepts transfers refuses them while the logic behind it is in reset, and for
at most 16 cycles of its clock after the reset pin rises.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_port``, ``clk_mc0`` to ``clk_mc3``, ``clk_ring``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` drives every flip-flop

``scan_in[19:0]`` and ``scan_out[19:0]`` carry twenty scan chains. Chains 0 to
3 run through the top's own flip-flops; chains ``4k+4`` to ``4k+7`` run through
channel partition ``k``. The chains are stitched in the layout, so the RTL
drives ``scan_out[3:0]`` low. The functional outputs are unspecified in shift
mode. After shift mode the block must be reset before functional use.

Host requests
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``host_req_valid``
     - 1
     - in
     - a request transfer is offered
   * - ``host_req_ready``
     - 1
     - out
     - the block takes the transfer
   * - ``host_req_opcode``
     - 4
     - in
     - operation (table below)
   * - ``host_req_addr``
     - 46
     - in
     - byte address; bits 45:6 are the line, bits 5:3 the 64-bit word
   * - ``host_req_tag``
     - 16
     - in
     - host tag, returned unchanged with the completion; need not be unique
   * - ``host_req_stream``
     - 3
     - in
     - completion stream (0 to 7)
   * - ``host_req_operand``
     - 64
     - in
     - operand of an atomic

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Memory word afterwards (``old`` is the word before, ``op`` the operand)
   * - 0x0
     - READ
     - unchanged; the whole 64-byte line is returned
   * - 0x1
     - ADD
     - ``old + op`` modulo 2^64
   * - 0x2
     - AND
     - ``old & op``
   * - 0x3
     - OR
     - ``old | op``
   * - 0x4
     - XOR
     - ``old ^ op``
   * - 0x5
     - SMIN
     - the smaller of ``old`` and ``op`` as signed numbers
   * - 0x6
     - SMAX
     - the larger, signed
   * - 0x7
     - UMIN
     - the smaller, unsigned
   * - 0x8
     - UMAX
     - the larger, unsigned
   * - 0x9
     - SWAP
     - ``op``
   * - 0xA
     - CAS
     - the swap value if ``old`` equals the compare value, else ``old``
   * - 0xB to 0xF
     - reserved
     - unchanged; completed without a channel access, in stream order, with
       ``host_cpl_error`` set

A compare-and-swap takes two transfers with opcode CAS. The first carries the
compare value in ``host_req_operand``, the second the swap value. The second
must be the next request transfer after the first and must carry the same tag,
stream and address; the block takes the address, tag and stream of the
second. The first transfer of a pair takes no internal tag. The pair is
accepted at its second transfer, and the writeback rule of "Ordering" counts
from that transfer.

A request is accepted when it transfers. Two input registers take
transfers that cannot move on at once, so ``host_req_ready`` comes from a
register and does not depend on the other request inputs in the same cycle.
It is low while the port reset is in effect and while both input registers
are full. They fill when all 128 internal tags are in use, so
``host_req_ready`` falls at most two transfers after the last free tag is
taken. They also fill while the request stage is held (an atomic waiting for
a writeback to its line, see "Ordering"); up to five requests accepted after
the held atomic then wait inside the block. A request waiting for a tag keeps
its place in its stream's order.

The request stage is also held while its request waits for room in its
channel's command queue. A controller that takes no commands therefore stops
requests to every channel. With ``mcK_cmd_ready`` held low, 21 READs to
channel ``K`` are accepted, or 17 atomics, or between 17 and 21 requests of a
mix of both, depending on where the atomics fall. Then no request to any
channel is accepted for as long as ``K`` takes no command.
Only one atomic at a time passes from the input registers to its channel's
command queue, which takes at least three cycles. When atomics follow one another
closely, ``host_req_ready`` therefore falls for one to three cycles after
most of them.

Host completions
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``host_cpl_valid``
     - 1
     - out
     - a completion beat is offered
   * - ``host_cpl_ready``
     - 1
     - in
     - the host takes the beat
   * - ``host_cpl_data``
     - 256
     - out
     - beat data
   * - ``host_cpl_tag``
     - 16
     - out
     - the request's host tag
   * - ``host_cpl_stream``
     - 3
     - out
     - the request's stream
   * - ``host_cpl_last``
     - 1
     - out
     - last beat of this completion
   * - ``host_cpl_error``
     - 1
     - out
     - the request failed; the data is zero

Each accepted request gets exactly one completion. Within one stream,
completions leave in the order in which their requests were accepted. The
order between streams is free. No beat of another completion comes between
the two beats of a READ. While ``host_cpl_valid`` is high and
``host_cpl_ready`` is low, every completion output holds its value.

.. list-table:: Completion beats
   :header-rows: 1

   * - Request
     - Beats
     - Data
   * - READ
     - 2
     - beat 0: line bytes 0 to 31 (byte ``i`` in bits ``8i+7:8i``); beat 1: bytes 32 to 63
   * - atomic (0x1 to 0xA)
     - 1
     - bits 63:0 hold ``old``; bits 255:64 are zero
   * - error
     - 1
     - zero, with ``host_cpl_error`` set

A request fails (error completion) if its opcode is reserved, or if a channel
reset of its channel takes effect while the request is outstanding (see
"Resets in traffic").

Cache writebacks
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``wb_valid``
     - 1
     - in
     - a writeback beat is offered
   * - ``wb_ready``
     - 1
     - out
     - the block takes the beat
   * - ``wb_line``
     - 40
     - in
     - line address; the same on every beat of a writeback
   * - ``wb_data``
     - 128
     - in
     - beat ``b`` holds line bytes ``16b`` to ``16b+15``
   * - ``wb_last``
     - 1
     - in
     - set on the fourth beat, and only there

A writeback is exactly four beats and writes the whole line. It is accepted
when its first beat transfers. ``wb_ready`` is low during the port reset,
while all 16 tracker entries are in use (for a first beat), and while the
writeback buffers are full. ``wb_ready`` does not depend on the other
writeback inputs in the same cycle. A writeback holds its tracker entry until
the controller acknowledges its write and every earlier writeback to the
same line has released its entry.

Channel ports
-------------

Channel ``K`` (0 to 3) serves the lines whose hash is ``K``:

``K = XOR over i = 0..19 of line[2i+1:2i]``

where ``line`` is ``host_req_addr[45:6]`` or ``wb_line``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``mcK_cmd_valid``, ``mcK_cmd_ready``
     - 1, 1
     - out, in
     - command handshake
   * - ``mcK_cmd_write``
     - 1
     - out
     - 1 for a write of a whole line, 0 for a read of a whole line
   * - ``mcK_cmd_line``
     - 40
     - out
     - line address
   * - ``mcK_cmd_id``
     - 8
     - out
     - command identifier, returned with the read data or the acknowledge
   * - ``mcK_wdata_valid``, ``mcK_wdata_ready``
     - 1, 1
     - out, in
     - write data handshake
   * - ``mcK_wdata_data``
     - 128
     - out
     - beat ``b`` of the line, as for writebacks
   * - ``mcK_wdata_mask``
     - 16
     - out
     - byte enables of the beat; bit ``i`` enables byte ``i`` of the beat
   * - ``mcK_wdata_last``
     - 1
     - out
     - fourth beat of the write
   * - ``mcK_rdata_valid``
     - 1
     - in
     - a read data beat; there is no ready and the beat is always taken
   * - ``mcK_rdata_data``
     - 128
     - in
     - beat ``b`` of the line, as for writebacks
   * - ``mcK_rdata_id``
     - 8
     - in
     - the read command's identifier
   * - ``mcK_rdata_last``
     - 1
     - in
     - fourth beat of the read
   * - ``mcK_wack_valid``
     - 1
     - in
     - a write is complete; always taken
   * - ``mcK_wack_id``
     - 8
     - in
     - the write command's identifier

A command or write-data beat, once offered, keeps its value until it
transfers, also through a port reset.

The block expects the following of each controller:

- Every write command is followed, after it transfers, by exactly four
  ``wdata`` beats. The block sends the beats of one write before those of the
  next write command.
- Every read is answered by exactly four ``rdata`` beats in line order, with
  ``last`` on the fourth. The beats of one read are not interleaved with those
  of another read, but idle cycles may come between them. Reads may be
  answered in any order.
- Every write is acknowledged once, after its data is written. A read or write
  issued after a write to the same line sees that write.
- ``rst_mcK_n`` resets the controller too. Nothing issued before the reset is
  answered after it.

Command identifiers:

.. list-table::
   :header-rows: 1

   * - ``id``
     - Command
   * - ``0ttttttt``
     - line read for internal tag ``t``
   * - ``1000eeee``
     - writeback of tracker entry ``e``
   * - ``110000ss``
     - read of atomic slot ``s``
   * - ``110100ss``
     - write of atomic slot ``s``; the mask enables exactly the eight bytes of the addressed word

An atomic is executed in the channel as a line read followed by a masked line
write. The three beats that do not hold the word are sent with a zero mask.
Up to 128 reads, 16 writebacks and four atomics can be outstanding in one
controller at once.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring bytes into the block
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring bytes out of the block

The ring carries packets of three bytes on consecutive ``clk_ring`` cycles,
with valid high on each byte:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6
     - done: set by the node that executed the access
   * - 0
     - 5:3
     - hop count: the node that executes the access is this many nodes down the ring
   * - 0
     - 2:0
     - zero
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or the read data on the way out

Inside ``rob_top`` the ring passes five nodes in this order: the top (hop
count 0), then channel partitions 0, 1, 2 and 3 (hop counts 1 to 4). A node
that receives a packet with done clear and hop count zero executes it, sets
done and, for a read, replaces byte 2 with the register's value. A node that
receives a packet with done clear and a hop count above zero decrements the
hop count. Every node passes every byte on one cycle later, so a packet leaves
``ring_out`` five cycles after it enters ``ring_in``. A packet that leaves with
done clear had a hop count of five or more. Reads and writes of addresses that
the node does not have read zero and change nothing. Bytes that come in while
the ring reset is in effect are dropped, and ``ring_out_valid`` is low then.
A packet must be preceded by at least one idle cycle.

.. list-table:: Registers of the top node (hop count 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0xB7
     - identifies the top node
   * - 0x01
     - SCRATCH
     - read/write
     - 0x00
     - no effect on the design
   * - 0x02
     - WB_DROPPED
     - read
     - 0x00
     - writebacks dropped by channel resets, modulo 256
   * - 0x03
     - ERRORS
     - read
     - 0x00
     - error completions taken by the host, modulo 256

.. list-table:: Registers of a channel node (hop counts 1 to 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0xC5
     - identifies a channel node
   * - 0x01
     - SCRATCH
     - read/write
     - 0x00
     - no effect on the design
   * - 0x02
     - DROPPED
     - read
     - 0x00
     - answers discarded in the drain after a port reset, modulo 256: every
       read beat and writeback acknowledge that arrives in the drain, and the
       acknowledge of an atomic write issued before the port reset ended, but
       not of one issued later in the drain
   * - 0x03
     - ATOMICS
     - read
     - 0x00
     - atomics executed by the channel, modulo 256

The counters are kept in the port and channel clock domains and read through
synchronizers, so a read shows a value that was current at most four
``clk_ring`` cycles earlier. SCRATCH and ID are reset by ``rst_ring_n``; each
counter is reset by the reset of its own domain (WB_DROPPED and ERRORS by
``rst_port_n``, DROPPED and ATOMICS by ``rst_mcK_n``).

Ordering
--------

The following rules say which outcome is seen wherever two requests meet on
one line or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - writeback, then read or atomic to its line
     - The read or atomic sees the writeback's data if the writeback's first
       beat was accepted in the same cycle as the read or earlier.
   * - read or atomic, then writeback to its line
     - Free: the read or atomic may or may not see the writeback.
   * - two writebacks to one line
     - Written in acceptance order; the later one's data stays.
   * - two reads, read and atomic, or two atomics to one line
     - Their order is free. Each atomic is indivisible: no other write to the
       word comes between its read and its write.
   * - two requests on one stream
     - Completions in acceptance order, whatever their lines and channels.
   * - requests on different streams
     - Completion order is free.
   * - atomic to a line with a tracked writeback
     - The request port is held (``host_req_ready`` low) until every matching
       writeback has been acknowledged; the atomic then sees them all.
       The atomic is matched against the tracker when it reaches the request
       stage, so writebacks to its line accepted after it but before that
       hold it too.

Resets in traffic
-----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_port_n`` alone
     - Every request, completion and writeback inside the block is discarded
       and none of them completes. The internal tags and tracker entries are
       all free afterwards. Commands that a channel had already issued,
       including up to two that still wait for ``mcK_cmd_ready``, are still
       given to the controller, even long after the reset, and are drained
       like those taken before it. Their writes finish with all four beats,
       and the reads and acknowledges that controllers return for them are
       discarded (counted in DROPPED). Each channel issues no new command until
       every command it issued before the reset has been answered. An atomic
       has already started once it holds a slot in its channel's atomic
       unit, which it takes when the channel issues its read. It then still
       writes its result, but its completion is lost.
       A writeback or compare-and-swap pair that the reset cut must be sent
       again from its first transfer, because the block takes the next beat
       as the first beat of a writeback.
   * - ``rst_mcK_n`` alone
     - Every request to channel ``K`` that is outstanding when the reset
       takes effect, or that is accepted while ``rst_mcK_n`` is low,
       completes with an error, wherever it waits inside the block. This
       includes requests that wait in the input registers for a free tag or
       behind a held request stage (see "Host requests"). Requests to ``K``
       accepted up to 12 ``clk_port`` cycles after ``rst_mcK_n`` rises may
       fail too, and later ones are not affected. Writebacks
       to channel ``K`` that are not yet acknowledged are dropped, counted in
       WB_DROPPED, and release their tracker entries. A writeback counts as
       acknowledged once its acknowledge has reached the top, so one whose
       acknowledge is still crossing when the reset takes effect is counted as
       dropped although the controller wrote it. Writebacks to ``K`` accepted
       while ``rst_mcK_n`` is low are dropped and counted too, and those
       accepted up to 12 ``clk_port`` cycles after it rises may be. The other channels, and
       requests to channel ``K`` whose data had all reached the top, are not
       affected. An atomic's old value is returned only after the controller
       has acknowledged the atomic's write, so an atomic whose write is not
       yet acknowledged when the reset takes effect fails. An atomic that
       fails by a channel reset may still have written its result, because
       its acknowledge, or the old value that follows it, can be lost with
       the reset. The internal tags of failed requests are reused only after
       the channel reports that its return path is empty.
   * - ``rst_ring_n`` alone
     - The ring registers return to their reset values; packets on the ring
       are lost. Traffic is not affected.
   * - several together
     - Each has its own effect; a port reset with a channel reset discards
       everything, as a port reset alone does.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Definition
   * - ``port_cycles_per_line``
     - at most 2.0
     - ``clk_port`` cycles per completed READ over a window of sustained
       traffic in which the host keeps requests waiting on every stream and
       takes every completion beat at once
   * - ``head_latency_cycles``
     - at most 7
     - the largest number of ``clk_port`` cycles from the edge at which the
       last read beat of a READ is taken at the top to the edge after which
       its first completion beat is valid at the port, over READs that were at the head of
       their stream when that beat arrived, found no writeback to their line,
       and met a completion port that was free and ready

The edge at which the last beat is taken at the top can be found from the
ports. Let ``M`` be the ``clk_mcK`` edge at which the beat is taken from
``mcK_rdata``, and ``P`` the first ``clk_port`` edge after the ``clk_mcK``
edge that follows ``M``. The channel partition's return path then delivers
the beat to the top at the third ``clk_port`` edge after ``P`` (edge ``P+3``).
This holds in a simulation without delays when no ``clk_port`` edge falls at
the same time as a ``clk_mcK`` edge.
