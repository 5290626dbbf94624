Ordering models
===============

The slice keeps two orders. Writes to one line reach memory in the order in
which they arrived, because each new write links to the tail entry of its
line and is never picked before that predecessor. Completions of one stream
return in arrival order, because each entry counts the older writes of its
stream that memory has not yet committed, and only a committed entry whose
count is zero can complete. Two Murphi models check these rules, as the specification states them in
the specification (sections Ordering and Pipeline), and were run before the
tracker RTL was written.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. In
``model/murphi`` you run one of these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time
   * - ``make`` or ``make all``
     - both models
     - about 2 min
   * - ``make messages``
     - the message model
     - about 30 s
   * - ``make pipeline``
     - the pipeline model with ``w_cpl_ready`` held high, then again with
       ``w_cpl_ready`` stalls
     - about 90 s
   * - ``make broken``
     - every broken variant, each of which must fail with its own error
     - about 4 min
   * - ``make clean``
     - removes the generated checkers and logs
     -

Each run generates a checker with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it. The thread count is fixed when the checker is
generated, because the generated program takes no options. The generated C,
the binaries and the logs go to ``build/model``. A run prints ``model
passed`` only when the checker reports no error and every cover point was
reached. Any error, counterexample or cover point that is never reached
makes ``make`` exit non-zero, and the trace stays in the log.

Message model
-------------

``ha_messages.m`` treats the I/O agent, the slice and the memory controller
as three processes joined by in-order channels. The agent sends a write as
one message that holds the header and both beats, and it sends only while it
holds a credit. The slice returns credits as a count, sends each picked write
east with its entry index as the tag, and sends one completion (stream,
number of writes, newest sequence number) for each run it frees. The memory
controller takes requests in channel order and returns their commit acks in
any order. Each rule handles one message or one step of the slice, so this
model has no clock and no same-cycle cases.

Every rule that receives a message asserts that the receiver expects it. A
write that finds no free entry, a credit that would lift the agent above the
entry count, a request whose tag still owes an ack, and an ack for an entry
that was never sent east are all errors.

The model holds 3 entries, 2 streams and 2 lines, and each run carries 6
writes. Entries, streams and lines are scalarsets, so rumur folds states
that differ only by a renaming of them.

Pipeline model
--------------

``ha_pipeline.m`` advances by one rule, the clock. Each firing copies the
flops, computes every register from that copy and so models one cycle. The
choices of the environment in that cycle are the parameters of the rule:
a header or none (with its stream and line), a beat or none, a pick among the
eligible entries or none, a commit ack for any tag that memory owes or none,
and, in the stall run, whether ``w_cpl_ready`` is low. The model holds these tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Kept for
     - Contents
   * - tracker entry
     - each entry
     - valid, line, tail flag, predecessor link, wait flag, picked, beats
       written (line done at two), committed, stream, next link, count of
       older uncommitted writes of the stream, sequence number
   * - stream list
     - each stream
     - head, tail, number of uncommitted writes
   * - free entry choice
     - the slice
     - entry chosen a cycle ahead
   * - header register
     - the slice
     - header of cycle 0
   * - ack register
     - the slice
     - tag of ack cycle 0
   * - beat queue
     - the slice
     - entries waiting for beats, in header order
   * - ready order
     - the slice
     - streams with a registered run end, oldest first
   * - completion register
     - the slice
     - stream, count and newest sequence at the port
   * - credit return
     - the slice
     - ``w_credit``

The cycles map to the pipeline of the specification as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Header path
     - Ack path
   * - 0
     - header registered
     - ack registered
   * - 1
     - search, allocate, choose the next free entry
     - committed flag set, younger counts decremented
   * - 2
     - beat 0 written, or later
     - run ends registered for each stream
   * - 3
     - beat 1 written, or later
     - completion picked, its run freed
   * - 4
     - pick, once the line is done
     - completion valid at the port, credits on ``w_credit``

The model holds 3 entries, 2 streams and 2 lines. A run carries 5 writes with
``w_cpl_ready`` held high, and 4 writes when ``w_cpl_ready`` can stall. The
fields of a free entry and of every idle register are undefined, so that two
states differ only in live data.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Model
   * - ownership
     - a header never gets a live entry
     - pipeline
   * - ownership
     - no two live entries of one line hold the tail flag
     - both
   * - ownership
     - memory never receives a tag that still owes an ack
     - messages
   * - ownership
     - no ack arrives for an entry that was never sent east
     - both
   * - ownership
     - each stream list holds exactly the live entries of its stream, in
       arrival order, and the credits at the agent, on ``w_credit``, in the
       header register and in live entries add up to the entry count
     - pipeline
   * - ownership
     - no write finds the tracker full and no credit lifts the agent above
       the entry count
     - messages
   * - ownership
     - an ack never decrements a count that is already zero
     - both
   * - data
     - every memory write to a line is newer than the data the line holds,
       and no older write to that line is still waiting to be picked
     - both
   * - order
     - every completion names the next writes of its stream in arrival order,
       reports the newest of them, holds at least one write, and comes only
       after memory acked each of them
     - both
   * - deadlock
     - every state can reach the end of the run, where every write has
       completed and every credit is back
     - both

The data check is made at each memory write. Every write must complete, and
it completes only after memory acked it. Together these give that memory
ends with the newest data of each line, so there is no separate check at the
end of a run.

Deadlock is found with the stuttering check of rumur rather than a liveness
property. A liveness property was tried first, and its proof did not finish
within minutes at about five million states. Each run carries a fixed number
of writes. Apart from idle cycles, which settle within two cycles, every step
moves some write forward, and the only way back is the restart rule, which
leaves the end of a run. A state whose every step leads back to itself
therefore holds a write that can never complete, and rumur reports it as a
deadlock.

Cover points make sure that the runs reach the cases that matter. A cover
point that is never reached fails the run.

.. list-table::
   :header-rows: 1

   * - Cover point
     - Model
   * - tracker full
     - both
   * - run of more than one write completed
     - messages
   * - successor waits for its predecessor
     - messages
   * - predecessor picked in the search cycle
     - pipeline
   * - predecessor freed in the search cycle
     - pipeline
   * - ack of the same stream in the allocation cycle
     - pipeline
   * - back-to-back headers
     - pipeline
   * - stream emptied in its allocation cycle
     - pipeline
   * - both streams ready (stall run only)
     - pipeline

Results
-------

The last run of ``make all`` gave these figures, with four threads on a
busy machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Writes
     - States
     - Time
     - Result
   * - ``ha_messages``
     - 6
     - 6,539,644
     - 27 s
     - passed
   * - ``ha_pipeline``
     - 5
     - 2,120,593
     - 57 s
     - passed
   * - ``ha_pipeline_stall``
     - 4
     - 661,001
     - 31 s
     - passed

Broken variants
---------------

Each model has a constant for every fault it can be given, and all of them
are ``false`` in the source. ``make broken`` writes a copy of the model with
one constant set, runs it with one thread so that the search stays breadth
first and the trace is the shortest, and requires the error named below. The
last entry of each model lowers the write count to 2, so that the tracker
never fills and a cover point fails. Steps count the rule firings in the
trace, which in the pipeline model are cycles. Every check of both models
fails in at least one of these runs.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Fault
     - Error
     - Steps
   * - messages
     - ``CREDIT_AT_COMMIT``
     - credit returned at commit instead of at completion
     - write arrived with the tracker full
     - 13
   * - messages
     - ``CREDIT_FROM_FREE_COUNT``
     - credit count taken from the free entries instead of the freed run
     - credit beyond the entry count
     - 8
   * - messages
     - ``ENTRY_FREE_ONCE_SENT``
     - entry reused once its write is sent east
     - tag reused while owed an ack
     - 8
   * - messages
     - ``MATCH_KEEPS_TAIL``
     - match keeps its tail flag
     - two tails for one line
     - 6
   * - messages
     - ``WAIT_FLAG_IGNORED``
     - pick ignores the wait flag
     - memory write out of arrival order
     - 6
   * - messages
     - ``ACK_DECREMENTS_WHOLE_STREAM``
     - ack decrements every entry of the stream
     - older count underflow
     - 8
   * - messages
     - ``COMPLETION_AT_PICK``
     - a picked entry counts as committed
     - completion before its write was committed
     - 5
   * - messages
     - ``COMPLETION_IGNORES_COUNT``
     - completion ignores the count
     - completion out of stream order
     - 10
   * - messages
     - ``CREDIT_RETURN_ONE_PER_COMPLETION``
     - one credit for each completion
     - deadlock
     - 48
   * - messages
     - ``STRAY_ACK``
     - memory may ack any tag
     - ack for an entry never sent east
     - 2
   * - messages
     - ``WRITES``
     - 2 writes in a run
     - cover not hit
     - 0
   * - pipeline
     - ``ALLOCATION_COUNT_IGNORES_ACK``
     - count of a new entry includes the ack applied in its allocation cycle
     - deadlock
     - 15
   * - pipeline
     - ``FREE_CHOICE_FROM_VALID_ONLY``
     - free entry chosen from the valid vector alone
     - entry allocated while owned by another write
     - 3
   * - pipeline
     - ``PICK_BYPASS_MISSING``
     - predecessor picked in the search cycle leaves the wait flag set
     - deadlock
     - 14
   * - pipeline
     - ``EMPTY_STREAM_BYPASS_MISSING``
     - new entry linked behind the freed last entry of its stream
     - stream lists intact
     - 9
   * - pipeline
     - ``MATCH_KEEPS_TAIL``
     - match keeps its tail flag
     - two tails for one line
     - 4
   * - pipeline
     - ``WAIT_FLAG_IGNORED``
     - pick ignores the wait flag
     - memory write out of arrival order
     - 7
   * - pipeline
     - ``ACK_DECREMENTS_WHOLE_STREAM``
     - ack decrements every entry of the stream
     - older count underflow
     - 9
   * - pipeline
     - ``COMPLETION_AT_PICK``
     - a picked entry counts as committed
     - completion before its write was committed
     - 7
   * - pipeline
     - ``COMPLETION_IGNORES_COUNT``
     - completion ignores the count
     - completion out of stream order
     - 11
   * - pipeline
     - ``NEWEST_FROM_RUN_START``
     - sequence reported from the oldest write of the run
     - completion reports the wrong newest write
     - 10
   * - pipeline
     - ``READY_KEEPS_FREED_ENTRIES``
     - run ends registered with the entries freed in the same cycle
     - completion without a write
     - 10
   * - pipeline
     - ``CREDIT_RETURN_ONE_PER_COMPLETION``
     - one credit for each completion
     - credits conserved
     - 10
   * - pipeline
     - ``STRAY_ACK``
     - memory may ack any tag
     - ack for an entry never sent east
     - 2
   * - pipeline
     - ``WRITES``
     - 2 writes in a run
     - cover not hit
     - 0

Decisions
---------

The ordering rules leave the following open. The models take these choices,
and the specification should state them.

.. list-table::
   :header-rows: 1

   * - Question
     - Choice in the models
   * - How does an ack find the younger writes of its stream?
     - Each live entry of the stream whose count is larger than the count of
       the acked entry is younger. An older entry counts a subset of the
       uncommitted writes that the acked entry counts, and a younger one
       counts the acked entry as well, so the comparison needs no age table.
   * - Where does the count of a new entry come from?
     - A per-stream number of uncommitted writes, raised at allocation and
       lowered at each commit. The new entry takes it, less one when an ack
       of the same stream is applied in the allocation cycle.
   * - What does ack cycle 2 register?
     - One ready bit for each stream that has a run end. Cycle 3 frees every
       completable entry of the oldest ready stream as the flops hold it in
       that cycle, so a run that grew since cycle 2 goes out whole.
   * - What does oldest first mean?
     - Streams are served in the order in which their ready bits rose. Two
       that rise in one cycle go lower stream number first.
   * - Which free entry is chosen?
     - The lowest-numbered entry that is neither valid nor being allocated.
   * - When does the agent see a freed credit?
     - ``w_credit`` carries the count in the cycle after the free, and the
       agent may use it from the cycle after that.
   * - What does a search do with a match that is freed in the same cycle?
     - The match stands. The new entry names the freed entry as its
       predecessor with its wait flag clear, because a freed entry was picked
       long before. No bypass is needed, and the stale link is harmless
       because the wait flag is never set from it.
   * - When may memory ack?
     - From the cycle after the pick, in any order, one ack a cycle. Memory
       takes the data in pick order, because the read pipeline, the skid
       buffer and the east channel keep that order.
   * - When are beats written?
     - One beat a cycle in header order, from cycle 2 on, with any gap. This
       covers the missed bank slot and a slow beat channel.
   * - How often is a pick made?
     - At most once a cycle, of any eligible entry, or none. This covers any
       arbiter and any east stall.
   * - Is the stream head read?
     - Only by the list check. Run end detection and freeing work on all
       entries in parallel through the next links and the counts, so a lost
       head does not stop a stream in these models. The list check still
       fails on it, because logic that walks a list from its head would lose
       the stream.
   * - What happens to a stray ack?
     - The RTL drops and counts it. Both models treat it as an error,
       because without a reset of the slice alone it cannot occur.

Counterexamples and bench cases
-------------------------------

One counterexample came from the rules as written. The ack path registers
its run ends in cycle 2 and frees a run in cycle 3. In the cycle that frees a
run the flops still show that run, so the ready bit registered in that cycle
names the same stream again, and the next cycle picks a completion with no
write in it. The rule must be that the run ends registered in a cycle exclude
the entries freed in that cycle. ``READY_KEEPS_FREED_ENTRIES`` in the pipeline
model restores the fault and shows the trace in 10 cycles.

The other counterexamples come from the same-cycle cases that the rules
already settle. Each shows why the rule is needed and becomes a bench case.

.. list-table::
   :header-rows: 1

   * - Case
     - What goes wrong without the rule
     - Bench case
   * - completion frees its run
     - a second completion with zero writes follows one cycle later
     - a single write, acked while nothing else is in flight, must give
       exactly one completion and a credit count of one
   * - count excludes the ack applied in the allocation cycle
     - the new write keeps a count of one forever and its stream hangs
     - writes A and B on one stream, with the ack of A arriving at the port
       in the cycle in which the header of B is registered, must both
       complete
   * - free entry chosen from valid ORed with the allocating entry
     - back-to-back headers get the same entry, and the second overwrites the
       first
     - headers in consecutive cycles, with one or two entries free, must get
       distinct tags on ``e_req_hdr``
   * - predecessor picked in the search cycle
     - the new write waits for a pick that has already happened and never
       leaves
     - write B to the line of write A, with the header of B registered three
       cycles after that of A so that A is picked in the search cycle of B,
       must go east after A and complete
   * - last entry of a stream freed in its allocation cycle
     - the new entry links behind the freed entry and the stream loses its
       head
     - write A acked with nothing else on its stream, and the header of B on
       that stream registered two cycles after the ack of A, must give B its
       own completion
   * - match clears the tail flag
     - two tails match the next header of the line
     - three writes to one line in consecutive cycles must reach memory in
       order
   * - wait flag honoured at pick
     - a successor overtakes its predecessor on the east channel
     - two writes to one line with both lines done before the first pick
       must reach memory in arrival order
   * - count decremented only in younger entries
     - the count of an older entry goes below zero
     - two writes on one stream, acked newest first, must complete as one
       run of two

Two further results belong in the specification. With credits equal to the
entry count and the credit timing above, a header never finds the tracker
full. A trial run of the pipeline model with a cover point for that wait, at
four writes with stalls, never reached it. The path that holds
``w_hdr_ready`` low for a full tracker must stay, but a bench that keeps to
its credits cannot reach it. With one ack a cycle and ``w_cpl_ready`` high,
at most one stream is ever ready, because a run is freed one cycle after its
run end is registered. The run at five writes never reached two ready
streams, so the oldest-first order only has work while the completion port
stalls, and the stall run reaches it.

What the models leave out
-------------------------

The models work at the smallest size at which writes collide. They leave out
the following, which the testbench must cover.

* Reset, the count of dropped acks, and acks presented during reset.
* Stream limits, the full header queue and other reasons for
  ``w_hdr_ready`` to drop.
* The pick once every two cycles of the RTL, and the exact cycle of the bank
  slot. The models allow a pick every cycle and beats at any later cycle,
  which contains both.
* The latency limits of 10 cycles from header to first east beat and of 8
  cycles from ack to completion.
* Wrap of the 16-bit sequence number, widths of every field, the byte mask,
  ECC, the payload SRAMs and the write buffer banks.
* More than 3 entries, 2 streams, 2 lines or 6 writes in a run. The pipeline
  model runs 5 writes with ``w_cpl_ready`` high and only 4 with stalls,
  because 5 writes with stalls took about 200 s, too close to the limit of
  five minutes on a busy machine.
