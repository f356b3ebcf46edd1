Anole-LWAFTR update protocol models
===================================

The update engine changes the binding table while both lookup streams run
at full rate. A change reaches the table as a sequence of single-slot
writes (copy, mark, clear), and a commit publishes a whole batch by
switching the view that requests are stamped with. We checked this
protocol in Murphi before the engine's RTL was written, with two small
models at the size where requests first collide. The rules that the
engine follows because of them are given below with the case that showed
each one.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - model
     - contents
   * - ``model/update_protocol.m``
     - Message level. Two banks of two buckets of one slot (four slots),
       three keys with every possible hash, three data values, paths of up
       to three moves. Each slot has its key, state, data and an
       uncorrectable flag per replica. The engine executes binding add,
       binding delete and commit one table operation per step, against
       lookups of both replicas in the view in force.
   * - ``model/lookup_pipeline.m``
     - Cycle level. One rule is one clock edge. The downstream request
       stream enters U0 in every cycle that ``ds_req_ready`` allows, is
       stamped with the view and the rule generation in the cycle after
       acceptance, and reads the table at T2. The engine's operations raise
       the hole, take its place at T0 and act on the table at T2. The table
       is two banks of two slots with two keys. The engine runs adds
       (direct, in place, through one move, replace with and without a
       move), deletes and commits, and it may switch the view at any edge
       from a set minimum onwards.

Keys are a Murphi scalarset in both models, so states that differ only by
the names of the keys are explored once. Fields that hold nothing (a free
slot's key and data, the engine's registers between commands, a pipeline
stage without a request) are undefined, so they do not multiply the
states.

In the message model a lookup is atomic, because all four banks read the
bucket at the same T2 edge. A step that takes a command performs its
LOOKUP at once, since nothing else writes the table before the engine acts
on the result. The pipeline model covers the timing that this leaves out.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - property
     - model
     - meaning
   * - request sees its generation
     - both
     - Every key that the request's generation holds is found, with that
       generation's data, and no other key is found. The message model
       checks this in every state, for each replica, in the view in force.
       A slot that is uncorrectable in the replica read excuses a miss, but
       never a wrong answer. The pipeline model checks each request at its
       T2 edge against the generation of its own stamp.
   * - one entry per key and view
     - message
     - Between commands each key has at most one entry visible in each
       view, and during the settle at most one in view 10. During a move
       two entries can be visible, and the first property then requires
       equal data.
   * - staged table holds the staged set
     - message
     - Between commands the view-10 entries are exactly the staged
       bindings with their staged data.
   * - settle ends clean
     - message
     - When the view returns to 01 no slot is 10 or 01 and the live
       entries are exactly the staged set.
   * - writes find what they expect
     - message
     - A copy lands only on a free slot or on a victim whose copy is
       already written, a new entry likewise, and a 01 mark finds the key's
       live entry with its current data. Any other slot content is an
       error.
   * - failed add keeps the live key
     - message
     - A replace that finds no place writes nothing, and the old entry is
       still 11. No replace fails only because the old slot is excluded
       from the search.
   * - rules match the bindings
     - pipeline
     - A request stamped 01 is mapped by rules of the same generation as
       the bindings that it reads.
   * - one operation in flight
     - pipeline
     - At most one hole or operation is between U0 and T2.
   * - engine returns to idle
     - both
     - From every reachable state the engine can reach idle again. This is
       Rumur's liveness check, and with the default deadlock check it
       covers a settle that could not end.

Each model also has cover points that fail the run when a case is never
reached: three moves, a replace that needs moves, a moved 01 entry, an
unreadable victim, a replace with the table full, an add refused as
damaged, a settle that repairs one copy and one that loses a slot, and in
the pipeline a request of the old generation read after the switch and a
request that hits both copies of a move.

Results
-------

Rumur v2025.02.02-1, verifier compiled with ``cc -O2 -mcx16``, two
threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 2,568,177
     - 8,541,188
     - 162 s
     - no error, every cover reached
   * - pipeline
     - 1,976,414
     - 3,775,950
     - 74 s
     - no error, every cover reached

Five counterexamples came from variants of the protocol. The first came
from the engine's first sequence for moves, and the others from removing a
rule of the interface or shortening a wait, to see whether it is needed.
Each variant is a constant of the model, so it can be replayed.

Counterexamples
---------------

Slots are named by bank and bucket: X0 and X1 in bank 0, Y0 and Y1 in
bank 1. A key's candidates are written as a pair, for example A (X0, Y0).

Victim unreadable in the middle of a path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``READ_PATH_FIRST`` set to false, where each move reads its victim
just before writing the copy.

1. Keys A (X0, Y0), B (X0, Y1), C (X1, Y1). X0 holds B live, Y0 holds A
   live, Y1 holds C as 01, X1 is free.
2. Both replicas of X0 become uncorrectable.
3. Add A replaces A's live entry. The path is X0, Y1, X1: B moves to Y1,
   and C's 01 entry moves to X1.
4. The first move writes C's copy to X1. The second move reads B in X0,
   finds both copies lost and stops with status damaged.

C's entry is now in X1 and in Y1, and nothing will ever overwrite the old
one. With a live victim the duplicate survives the commit, and a later
delete marks one copy 01 while the other still answers.

The adopted rule is that the engine reads every victim of the path, with
the second read from the other replica where needed, before it writes
anything. If a
victim is lost in both replicas, the add answers damaged and the table is
unchanged. The engine holds up to three 120-bit words for this.

The replaced key's own slot on the path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``EXCLUDE_OLD_SLOT`` set to false.

1. Keys A (X0, Y0) and C (X0, Y1). X0 holds A live, Y1 holds C live, and
   X1 and Y0 are free.
2. Add C replaces C's live entry in Y1. Neither candidate is free. The
   path starts at Y1 itself: C's old entry moves to X0, and A moves from
   X0 to Y0.
3. The new entry is written 10 into Y1, and the 01 mark then goes to Y1 as
   well, because that is where the LOOKUP found the old entry.

The new entry is marked 01 and the old one stays live in X0, so after the
commit C answers with the old data. The model stops on the unexpected
content of the old slot. Note that the shorter path, A from X0 to Y0, was
open as well.

The adopted rule is that the old slot takes no part in the search, neither
as the new entry's slot nor as a slot that a move leaves or enters, at any
hop.
This never costs a placement. A path through the old slot moves the key's
old entry into one of the key's own candidate buckets, so the new entry
can start a shorter path there. The message model asserts this on every
replace that answers table full. It also means that a breadth-first search
never picks a path through the old slot, but the engine still excludes it
explicitly.

Add past a damaged copy of the key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``REFUSE_DAMAGED`` set to false.

1. Key C (X0, Y1). Add C writes it 10 into X0.
2. The downstream copy of X0 becomes uncorrectable.
3. Add C again. The LOOKUP reads the downstream replica and misses, so a
   second entry is written 10 into Y1.

C now has two staged entries with different data, and the settle makes
both live, because X0's upstream copy is still readable. This confirms the
interface's rule that an add or delete with no hit and an uncorrectable
candidate is refused with status damaged.

Commit switch ahead of the last write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``STAGED_WAIT`` set to 1 in the pipeline model. Edges are
counted as in the specification's internal interfaces, with ``op_start``
high in the cycle before edge c, so that the operation's hole is accepted
at edge c + 1 and the operation writes the SRAM at edge c + 6.

1. Add K issues its WRITE of K as 10.
2. The commit arrives and the view register is loaded with 10 at edge c.
3. The request accepted at edge c is stamped 10, but it is ahead of the
   hole. It reads the table before K is written and misses K, which
   belongs to its generation.

The adopted rule is that the view may change no earlier than edge c + 1,
the edge that loads the last operation's hole into U0. The interface's rule, to
wait until the operation has passed T2 (edge c + 6), keeps five edges more
than this and is what the engine implements.

Switch back to 01 ahead of the last settle write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constant ``CURRENT_WAIT`` set to 1 in the pipeline model.

1. A batch adds K. The commit switches the view to 10, and the settle
   reads K's slot and issues the WRITE of K as 11, with ``op_start`` high
   in the cycle before edge c.
2. The engine's shadow has no 10 or 01 left, so the view returns to 01 at
   edge c.
3. The request accepted at edge c is stamped 01 and reads K's slot while
   it is still 10. It misses K, which is live in its generation.

The adopted rule is that the switch back waits like the commit's switch,
until the last settle write has passed T2. The condition that no 10 or 01 state
remains must not be taken from the shadow alone, because the shadow is
updated when the write is issued, six edges before the table.

Decisions
---------

These points are open in the interface document. Each was checked in the
models as stated.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - decision
   * - P1
     - Every victim of a cuckoo path is read before the first write (see
       the first counterexample).
   * - P2
     - The replaced key's old slot is excluded at every hop of the search
       (see the second counterexample).
   * - P3
     - Any path that never revisits a slot, avoids the old slot and ends
       on a free slot within three moves is safe. The message model takes
       every such path, so the engine's search order is free. Only a 00
       slot counts as free. A 01 slot stays taken until the settle, so a
       delete and an add in one batch can answer table full.
   * - P4
     - A replace writes the new entry as 10 first and marks the old slot
       01 afterwards. Requests in view 01 see the old entry throughout. The
       opposite order passes both models too, so it is a free choice.
   * - P5
     - Every write takes its data from the LOOKUP or READ answer and goes
       to both replicas, so a slot with one uncorrectable copy is repaired
       by a move, a 01 mark, an in-place add or the settle.
   * - P6
     - The settle may visit the batch's slots in any order. The message
       model settles them in every order.
   * - P7
     - A 10 slot lost in both replicas during the settle is written 00 and
       counted. If the key had a 01 entry, that entry is cleared as usual,
       so the key is absent after the commit. The old binding is not
       restored, because the batch had replaced it.
   * - P8
     - Both view switches wait until the last table operation has passed
       T2. The pipeline model shows that edge c + 1 would be enough. The
       settle's first operation starts after the switch to 10.
   * - P9
     - The staged rules are copied to the current set at an edge after the
       switch to 10 and no later than the switch back to 01, which may be
       the same edge. The pipeline model checks every edge of this window.
   * - P10
     - The models stamp a request with the view of the cycle after its
       accepting edge, as the interface document says, and match its rules
       in the same cycle. The specification's pipeline table can be read
       as stamping the view in the accepting cycle. Every request is then
       stamped one edge earlier, the minimum of P8 falls to edge c, and
       the window of P9 is unchanged, so the adopted rules hold either
       way.

What the models leave out
-------------------------

The message model has one slot per bucket and two banks, so a moved entry
always has exactly one place to go, and the order of slots within a bucket
is not exercised. One event damages one slot, in one replica or in both,
and never while the engine is writing. The two READs of a settle or a move
are one step, since they only look at the table. Reset, raw writes,
binding reads, status reads, rules and prefixes are left out, and single
bit errors are taken as corrected. A run with up to two damage events on
any slots passed 7 million states without finishing within five minutes,
so it was cut to the single event above.

The pipeline model has one request stream. The upstream stream differs
only in having no hole for a LOOKUP, which does not change the table. The
stages after T2 carry the read data unchanged, so each request is checked
at its SRAM access. Operations are spaced by 8 edges instead of 32. Any
spacing of 8 or more leaves one operation in flight, and because a request
fills every other cycle, only the order of holes and view switches
matters. The engine decides from its shadow and ignores LOOKUP and READ
answers, there are no ECC errors, and the rule sets are reduced to the
generation that they belong to. The prefix table is left out, because
prefix writes are not staged. With three keys the model reached 9
million states and did not finish its liveness proof within five minutes,
and with a spacing of 32 it reached 20 million, so it runs with two keys.

Changes to the interface document
---------------------------------

The models show three places where the interface document must say more:

* Binding add: the search excludes the old slot at every hop, not only as
  the new entry's slot.
* Binding add: every moved entry is read before any write. A moved entry
  that is uncorrectable in both replicas makes the add answer damaged,
  with no change.
* Commit: the switch back to view 01 also waits until the settle's last
  write has passed the SRAMs, and a key whose 10 entry is lost in the
  settle is absent after the commit.

The interface document and the specification's pipeline table should
also agree on the cycle in which the view is stamped (P10).

Test cases
----------

One case per counterexample and decision, for the runs of the verification
plan. Keys with chosen buckets are found from the H3 rows, as the cuckoo
run already does.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - case
     - run
     - stimulus
     - expected
   * - M1
     - ecc
     - A is live. Build a two-move path for a replace of A, in which the
       new entry displaces B and B displaces C into a free slot. Plant a
       double error by raw write in both replicas of B's slot. Add A with
       new data.
     - Status damaged. A answers with its old data before and after a
       commit. A binding read finds C in its old slot. Deleting C answers
       ok once and not found the second time, so no second copy of C
       exists.
   * - M2
     - cuckoo
     - Keys A and C share their bank-0 bucket. A is live there, C is live
       in its bank-1 bucket, and C's bucket is full in every other bank.
       A's bank-1 bucket has a free slot. Add C with new data, then
       commit.
     - Status ok, and the response's slot is not C's old slot. Lookups of
       C answer with the old data until the commit and with the new data
       after it. A binding read after the commit gives the response's
       slot.
   * - M3
     - ecc
     - Add C, plant a double error in the downstream copy of its 10 slot,
       add C again, then commit.
     - Second add answers damaged. After the commit, lookups of C in both
       directions return the first add's data.
   * - M4
     - commit
     - Add K, then a commit right behind the add's response, with both
       request ports valid every cycle and K requested in every cycle.
     - Up to some accepting edge every request of K answers no binding,
       and from the next edge on every one answers forward. An upstream
       and a downstream request accepted at the same edge agree on the
       generation.
   * - M5
     - commit
     - A batch with one add of K and one replace of J, commit, with K and
       J requested in every cycle until well after the commit's response.
     - Once K has hit, every later request hits K, including those
       accepted right after the view returns to 01. J never answers with
       its old data after its new data has appeared.
   * - M6
     - ecc
     - Replace J in a batch. Plant a double error in both copies of J's
       new 10 slot, then commit.
     - The commit's response follows the settle, and the lost-slot
       counter rises by one. A binding read of J answers not found, and
       lookups of J miss in both directions. Status read gives view 01.
   * - M7
     - ecc
     - Plant a double error in one replica of a 10 slot, then commit.
     - Both directions hit with the added data after the commit. A binding
       read shows the slot live, and a status read shows no slot lost.
   * - M8
     - cuckoo
     - Three-move add under traffic, every moved key requested in every
       cycle in both directions.
     - Every request of a moved key hits with its data.
   * - M9
     - cuckoo
     - Full table, delete a live key, add a new key in the same batch.
     - The add answers table full. The same add after the commit
       succeeds.
   * - M10
     - commit
     - A batch that changes a rule and re-keys its bindings, with both
       request ports valid every cycle through the commit.
     - No request is mapped by one generation's rules and answered from
       the other's bindings. Requests accepted right after the view
       returns to 01 use the new rules.

Running the models
------------------

``make model`` generates each verifier with ``rumur --threads 2``,
compiles it with ``cc -O2 -mcx16`` into ``build/model/`` and runs it with a
limit of five minutes. The target fails when a model reports an error,
misses a cover point or runs out of time, and the log of each run stays in
``build/model/``. To replay a counterexample, set the constant named above
to its other value in a copy of the model and run that copy with Rumur.
