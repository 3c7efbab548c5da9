Protocol models
===============

Two Murphi models check the reorder buffer's protocol at the smallest size at
which requests collide. ``model/rob_messages.m`` follows the messages between
the host side, the top, one channel partition and its controller.
``model/rob_pipeline.m`` follows the top's search, park, release and
re-dispatch pipeline cycle by cycle. Both are written from the specification
("Reads", "Returns", "Completions", "Atomics", "Writebacks", "Resets") and the
interface page ("Ordering", "Resets in traffic", "Channel ports"), and neither
reads the RTL.

Running the models
------------------

You need rumur (``apt-get install rumur``). Then run::

   make model

Each model is translated to C under ``build/model/``, compiled with
``cc -O2 -mcx16`` and run on four threads, one model after the other. The
target fails if a model violates an assertion, an invariant or its liveness
property, reaches a state with no way out, or runs longer than five minutes.
The full output, with the trace of a failure, is kept in
``build/model/rob_messages.log`` and ``build/model/rob_pipeline.log``. The
models are not part of CI.

Measured with rumur 2025.02.02 on four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Bits per state
     - Run time
   * - ``rob_messages``
     - 1,130,719
     - 5,678,949
     - 211
     - 41 s
   * - ``rob_pipeline``
     - 245,978
     - 1,800,205
     - 82
     - 85 s

Most of the pipeline model's time goes into the liveness proof, which follows
the state search.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Requests
     - two in a run, read or atomic
     - any number, at most one per cycle
   * - Writebacks
     - two in a run
     - any number, at most one per cycle
   * - Internal tags
     - 2
     - 3
   * - Tracker entries
     - 2
     - 2
   * - Lines
     - 1
     - 2
   * - Streams
     - 2
     - none
   * - Channels
     - 1
     - none
   * - Command credits
     - 2
     - a full queue is an input
   * - Atomic slots
     - 2
     - none
   * - Resets in a run
     - at most 3, channel or port
     - none

Message model
-------------

The host side offers two requests (each a read or an atomic, on one of two
streams) and two writebacks, all to one line and so to one channel. The top
gives each request one of two internal tags, searches the tracker, parks a
read on the lowest matching entry, holds an atomic in S2 while any entry
matches, re-dispatches woken reads through the same search, keeps a list of
tags per stream and sends completions from the list heads. A writeback takes
one of two tracker entries, and its write command enters the command queue
after its beats. The partition issues commands in queue order, makes every
command wait while an atomic to the line has not issued its write, runs
atomics in two slots and returns line reads, atomic old values and write
acknowledges. The controller answers its outstanding commands in any order.

A channel reset is modelled with its skew: the pin falls, the top and the
partition each enter reset in either order, the pin rises once both are in
reset, each side leaves reset, and the top's flush ends after the partition
is out of reset. A port reset is one step that clears the top and the
partition's FIFOs and starts the drain. A run has at most three resets. From
any state the checker may also stop all further traffic and resets, which
gives the liveness property its meaning.

.. list-table::
   :header-rows: 1

   * - Check
     - What it asserts
   * - Unexpected message
     - A return, an acknowledge or an atomic answer that the receiving state
       does not expect is an error, and so is a command whose identifier is
       still outstanding at the controller.
   * - A tag has one owner
     - No tag is given to two live requests, and the tag of every live request
       is in use and belongs to it.
   * - A tracker entry has one owner
     - No two entries hold the same writeback, and every held entry belongs to
       a live writeback.
   * - Nothing in flight for a free tag or entry
     - A free tag or entry has no command, return or acknowledge anywhere,
       except answers that the drain will discard and, for an entry, those
       that a top in channel reset will drop.
   * - Data
     - A read or atomic reaches the controller only after every writeback to
       its line that was accepted before it has been written. Writebacks are
       written in acceptance order. No write comes between an atomic's read
       and its write.
   * - Order
     - Completions leave each stream in acceptance order.
   * - Liveness and deadlock
     - From every state a state can be reached in which every accepted request
       has completed and every tracker entry and tag is free. A state with no
       enabled rule is a deadlock.

The model leaves out the beats (a read returns in one message and the write
data travels with its command), the write-beat queue and its credits, more
than one channel and one line, CAS pairing, reserved opcodes, the
configuration ring and the host's completion handshake. Memory contents are
not modelled: the data check uses the order in which commands reach the
controller, which applies each command when it is issued. A port reset does
not overlap a channel reset, and a port reset has no skew between domains.

Pipeline model
--------------

Each rule firing is one ``clk_port`` edge. The state holds three tags (line,
kind, parked flag, wait index, re-dispatch flag), two tracker entries (valid,
line), the registered release mask, the re-dispatch stage that reads the tag
table, S1 (the request being searched) and S2 (the request and its match
flags). The inputs of each edge are a request (a read or an atomic to one of
two lines) while the port is ready, the first beat of a writeback, any set of
acknowledges for held entries, a full command queue and a completion read
that takes the tag table's port.

Only the stalls and bypasses that the specification states are modelled. S1
latches the flags of the valid matching entries with the cycle's release mask
applied. S2 applies the cycle's mask to its flags, parks a read on the lowest
flag left, holds an atomic while any flag is left and stalls on a full queue.
The mask clears its entries and wakes their parked tags at the end of its
cycle. Woken tags go through the tag-table read and S1 again, lowest tag
first and ahead of new requests. A dispatched tag is free at once, because
completion lies outside this model.

.. list-table::
   :header-rows: 1

   * - Check
     - What it asserts
   * - Lost wake-up
     - A parked tag waits on an entry that is still held, so its release will
       wake it.
   * - Dispatch after earlier writebacks
     - A read or atomic is dispatched only when every writeback to its line
       that was accepted at the same edge or earlier has been acknowledged.
   * - A tag is in one place
     - A tag is in at most one of S1, S2, the re-dispatch stage, the parked
       state and the re-dispatch flags.
   * - Liveness
     - From every state, once traffic stops, every tag and entry becomes free.

The pipeline model leaves out resets and the flush, completions, the command
queue's contents (a full queue is an input) and the tag pool's output
register. Acknowledges may come in any cycle after an entry is taken, earlier
than a real controller can answer, so the model allows more than the design
can do.

Findings and decisions
----------------------

Each item gives the counterexample, the sentence of the specification that
it concerns, and the behaviour that the models now assume. The RTL must do
the same, and the bench cases below cover each item.

Parked reads and a channel reset
   With a writeback W to line L unacknowledged, a read R to L parks on W's
   entry. A channel reset completes R with an error and drops W, and the drop
   releases W's entry, which wakes R. R's re-dispatch came after the flush, so
   a read command was sent for a tag that had already completed with an
   error. The specification ("Resets", ``rst_mcK_n``) says that the reset
   completes the tags with an error and releases the entries, but not what
   happens to their parked and re-dispatch flags. Decision: the channel-reset
   multiwrite clears the parked and re-dispatch flags of every tag that it
   completes.

Masked flags while S2 holds
   R enters S2 with the flag of W's entry in the cycle in which W's
   acknowledge is in the release register. With the mask applied R has no
   flag left, but the command queue is full, so S2 stalls. The mask is gone
   in the next cycle and, if S2 kept its old flags, R parks on an entry that
   has just been freed and is never woken. An atomic held by two entries that
   are released in different cycles hangs the same way, with the request port
   held low for good. The specification ("Reads") applies the mask "to the
   flags that S2 reads in that cycle" without saying what S2 keeps. Decision:
   in every cycle in which S2 holds its request, it writes the masked flags
   back into its register.

The flush and an atomic held in S2
   An atomic held in S2 by a tracked writeback when its channel is reset must
   be completed with an error by the flush. If the hold won over the flush,
   the dropped entries would let it dispatch after the flush. Decision: the
   flush takes priority over the atomic's hold, so S2 decides on its request
   within the eight flush cycles.

Requests during the flush
   A request to channel K accepted after the synchronized reset has ended but
   before the flush ends is completed with an error. The interface page
   ("Resets in traffic") gives this window as up to 12 ``clk_port`` cycles
   after ``rst_mcK_n`` rises: three synchronizer cycles plus the eight flush
   cycles, and one for the input register. The models count no cycles here.

Atomics at a port reset
   The drain ("Resets", ``rst_port_n``) lets the partition issue nothing
   until every command issued before the reset is answered. The partition
   finishes the read-modify-write of an atomic that holds a slot at the port
   reset and discards its old value. The model is stricter: such an atomic
   never issues its write, whether its read is answered before or during the
   drain. It therefore checks the drain but not the memory effect of that
   write. The count of outstanding commands that the drain needs survives
   the port reset in both.

Atomic old values
   The specification ("The channel partition") does not say whether an
   atomic's old value waits for its masked write to be acknowledged, so the
   models let the old value reach the top first. An atomic that completed
   normally can then lose its write to a channel reset that follows. The
   interface page does not say what memory holds after a channel reset, and
   the models do not check it.

Pipeline details
   S1 keeps no flags while it waits for S2 and searches in the cycle in which
   it moves. An entry released at an edge takes a new writeback from the next
   edge on. Write commands enter the command queue in the order of the
   writebacks' fourth beats, as the specification ("Writebacks") states: when
   the model let them enter in any order, writebacks were written out of
   acceptance order.

Bench cases
-----------

Each case runs on channel 0 with a line L whose hash is 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence at the ports
     - Expected
   * - Parked reads at a channel reset
     - Send a writeback W to L and let the controller take its write but hold
       its acknowledge. Send 40 READs to L across the streams, so that all
       park. Hold ``rst_mc0_n`` low for 10 ns. After the reset send new READs
       to L.
     - 40 error completions in stream order, WB_DROPPED 1, no ``mc0`` read
       with the identifier of one of the failed tags until that tag carries a
       new request, and the new READs complete with data.
   * - Acknowledge while S2 stalls
     - Send W to L and let the controller take its write, then hold
       ``mc0_cmd_ready`` low. Send k READs to other lines of channel 0, then
       a READ R to L, and give W's acknowledge d cycles after R is accepted.
       Raise ``mc0_cmd_ready``. Sweep k from 0 to the count after which
       ``host_req_ready`` stays low, and d from 0 to 8.
     - R completes with W's data in every run, and at the end 16 writebacks
       can be accepted.
   * - Atomic behind two writebacks
     - Send writebacks W1 and W2 to L and hold both acknowledges. Send an ADD
       to L. Acknowledge W1, then W2 three cycles later.
     - ``host_req_ready`` rises again, the atomic's read reaches ``mc0`` after
       both acknowledges, its old value is W2's word and the word afterwards
       is W2's word plus the operand.
   * - Atomic held at a channel reset
     - Send W to L and hold its acknowledge. Send an ADD to L, so that the
       request port is held. Hold ``rst_mc0_n`` low for 10 ns.
     - The ADD completes with an error, ``host_req_ready`` rises again and no
       atomic command for it reaches ``mc0`` after the reset.
   * - Requests around a channel reset
     - Hold ``rst_mc0_n`` low for 10 ns and send one READ to L in each cycle
       from the fall of the pin until 20 cycles after it rises.
     - Every READ completes, with data or with an error, and every READ sent
       more than 20 cycles after the pin rises completes with data.
   * - Atomic at a port reset
     - Send an ADD to L. After its read appears on ``mc0``, hold
       ``rst_port_n`` low for 10 ns and answer the read only after the reset.
       Then send READs to L.
     - The atomic's masked write reaches ``mc0`` once its read is answered
       (the partition finishes an atomic it has started), its old value is
       never delivered, no other command reaches ``mc0`` before the read is
       answered, and the READs complete with the word the atomic wrote.

Checks seen to fail
-------------------

Each check was seen to fail on a copy of the model with one fault put in. The
copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Check that failed
   * - Channel reset leaves the parked and re-dispatch flags
     - Unexpected message (a failed tag dispatched)
   * - Flush ends while S2 holds a failed atomic
     - Unexpected message (a failed tag dispatched)
   * - Port reset without the drain
     - Nothing in flight for a free entry, and with that invariant removed an
       unexpected message
   * - Drain that ignores outstanding writes
     - Nothing in flight for a free entry
   * - Errored tags freed without waiting for the return path
     - Nothing in flight for a free tag
   * - Tag pool that ignores tags in use
     - A tag has one owner
   * - Return-path wait that frees a tag still in use
     - A tag has one owner
   * - Port reset that keeps the tracker entries
     - A tracker entry has one owner
   * - Read dispatched past a matching entry
     - Data (message model), dispatch after earlier writebacks (pipeline)
   * - Atomic not held by a matching entry
     - Data (message model), dispatch after earlier writebacks (pipeline)
   * - Partition that does not wait behind an atomic
     - Data (write inside an atomic)
   * - Write commands sent in any order
     - Data (writebacks out of acceptance order)
   * - Completion taken from behind the stream head
     - Order
   * - Release that wakes no parked read
     - Deadlock (message model), lost wake-up (pipeline)
   * - S1 or S2 ignores the release mask
     - Lost wake-up
   * - S2 keeps stale flags while it holds
     - Lost wake-up, and for a held atomic the liveness property
   * - Re-dispatch that leaves the tag's flag set
     - A tag is in one place

The make target itself was seen to fail on a model with a fault, on a model
whose finished state had no enabled rule (reported as a deadlock), on a time
limit of five seconds and without rumur on the path.
