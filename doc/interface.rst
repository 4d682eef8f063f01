=====================================
Shaunavon-BSE interface specification
=====================================

Shaunavon-BSE takes eight postings streams on its west edge, command words on
its east edge, and returns the top k documents of each query as result bursts
on its east edge. Every port is synchronous to clk. Every input is registered in
its first stage and every output comes straight from a flop.

This document gives what is seen at the ports. The function, the arithmetic
and the pipeline behind them are in the Shaunavon-BSE plan. Its rules are
those of release 1.5, whose result bursts are 16 beats (128 bytes) long, as
were those of releases 1.0 and 1.0.1. Releases 1.1 to 1.4 sent bursts of 8
beats; the section Bursts in releases 1.1 to 1.4 lists every difference.
Release 1.4 adds one rule, by which an OPEN with k 0 opens the query with
k = 511. It is marked as 1.4's where it stands.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - port
     - dir
     - width
     - edge
     - description
   * - clk
     - in
     - 1
     - north
     - the only clock, 937.5 ps in func, 5 ns in shift
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset, active low, at least 4 cycles
   * - scan_en
     - in
     - 1
     - north
     - 0 in func, 1 in shift, drives SE of every clock gate
   * - scan_in
     - in
     - 8
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - north
     - scan chain outputs, tied low in the RTL
   * - post_valid
     - in
     - 8
     - west
     - bit s is stream s valid
   * - post_ready
     - out
     - 8
     - west
     - bit s is stream s ready
   * - post_doc
     - in
     - 192
     - west
     - stream s doc ID in [24s+23:24s]
   * - post_tf
     - in
     - 64
     - west
     - stream s tf in [8s+7:8s]
   * - post_len
     - in
     - 64
     - west
     - stream s length code in [8s+7:8s]
   * - post_last
     - in
     - 8
     - west
     - bit s set on the final posting of stream s
   * - cmd_valid
     - in
     - 1
     - east
     - command word valid
   * - cmd_ready
     - out
     - 1
     - east
     - command word ready
   * - cmd_data
     - in
     - 64
     - east
     - command word
   * - res_valid
     - out
     - 1
     - east
     - result beat valid
   * - res_ready
     - in
     - 1
     - east
     - result beat ready
   * - res_data
     - out
     - 64
     - east
     - result beat
   * - res_last
     - out
     - 1
     - east
     - set on beat 16 of every burst

In func mode scan_en is held at 0 and scan_in is ignored.


Handshake
=========

The postings streams, the command stream and the result stream all use the same
valid/ready rules.

- A transfer happens on a rising edge of clk where valid and ready are both 1.
- Once the sender raises valid, it keeps valid high and its data stable until
  the transfer. It never drops valid without a transfer.
- The sender may raise valid whatever the state of ready. The block's ready
  outputs never depend on valid in the same cycle.
- The block's ready outputs (post_ready, cmd_ready) may rise and fall in any
  cycle. The block's res_valid follows the sender rules above.

The result of a query depends only on the table contents, the OPEN packet and
the postings, never on the timing of valid or ready on any port, as long as the
host keeps the rules of the section Host rules.


Postings
========

Format
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - field
     - bits
     - meaning
   * - doc
     - 24
     - doc ID, strictly increasing within a stream, 0xFFFFFF reserved
   * - tf
     - 8
     - term frequency, unsigned integer
   * - len
     - 8
     - length code, the length table index
   * - last
     - 1
     - final posting of the stream

.. list-table:: Kinds of posting
   :header-rows: 1
   :widths: 30 70

   * - posting
     - outcome
   * - doc below 0xFFFFFF, last 0
     - scored as a term of document doc
   * - doc below 0xFFFFFF, last 1
     - scored, and the stream ends
   * - doc 0xFFFFFF, last 1
     - end marker, the stream ends and the posting is never scored, whatever
       its tf and len
   * - doc 0xFFFFFF, last 0
     - not allowed, outcome not defined

A stream with no postings sends only the end marker. A tf of 0 is present and
scores 0.

Documents
---------

Postings with one doc ID on several active streams form one document. The
document takes its length code from the lowest-numbered stream that carries it
and the tf of every stream that carries it. A term whose stream does not carry
the document scores 0. The score of a document is the sum of its terms' scores
as given in the Shaunavon-BSE plan, section Number formats and arithmetic.

Ready
-----

post_ready[s] is 1 only while all of these hold:

- the state is QUERY (including the wait after CLOSE),
- stream s is set in the query's term mask,
- the stream's last posting or end marker has not been accepted,
- the stream's FIFO has room in the next cycle.

post_ready[s] is a flop loaded from the FIFO's next occupancy, counting this
cycle's push and pop, so a stream that feeds every document transfers one
posting per cycle. After the last posting of stream s is accepted,
post_ready[s] stays 0 until the next OPEN takes effect. Postings of an inactive
stream are never accepted during that query. A posting that waits while
post_ready is 0 belongs to the next query that makes its stream active.


Commands
========

Word types
----------

Every command word carries its type in bits 63:60.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - [63:60]
     - word
     - packet
   * - 0x1
     - TABLE header
     - followed by ceil(count / 2) payload words
   * - 0x2
     - OPEN header
     - followed by one payload word per active term
   * - 0x3
     - CLOSE header
     - no payload
   * - 0xC
     - payload
     - belongs to the packet before it
   * - any other
     - unknown header
     - error, no payload

Every word whose type is not 0xC is a header. Bits that the tables below do not
list are ignored.

TABLE
-----

.. list-table:: TABLE header
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - legal values
   * - [63:60]
     - type
     - 0x1
   * - [7:0]
     - start
     - first table index, 0 to 255
   * - [16:8]
     - count
     - number of entries, 1 to 256, with start + count at most 256

.. list-table:: TABLE payload word j (j from 0)
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 0xC
   * - [15:0]
     - K (Q8.8)
     - entry start + 2j
   * - [31:16]
     - K (Q8.8)
     - entry start + 2j + 1, ignored in the last word when count is odd

The table keeps K in bits 15:0 of each 32-bit word and writes bits 31:16 as 0.
Each entry is written as its payload word arrives. The table keeps its contents
through reset but holds no defined value after power-up, so the host loads it
before the first OPEN.

OPEN
----

.. list-table:: OPEN header
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - legal values
   * - [63:60]
     - type
     - 0x2
   * - [8:0]
     - k
     - 1 to 511, and 0 from release 1.4
   * - [23:16]
     - term mask
     - bit s makes stream s active, at least one bit set
   * - [41:32]
     - k1+1 (Q2.8)
     - any

.. list-table:: OPEN payload word, one per active stream in ascending stream order
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [63:60]
     - type
     - 0xC
   * - [15:0]
     - idf (Q4.12)
     - the term's idf
   * - [50:32]
     - upper bound (Q6.13)
     - the largest score the term can give, see Host rules

OPEN takes effect when its last payload word is accepted. The state becomes
QUERY, the query's k, mask, k1+1, idf and bounds are held for the query, and
post_ready of the active streams may rise.

From release 1.4 a k field of 0 opens the query with k = 511, so that the
host can ask for every entry that the heap holds without knowing its size.
Up to release 1.3 an OPEN with k 0 is an error. An OPEN with term mask 0 is
an error in every release.

CLOSE
-----

.. list-table:: CLOSE header
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - legal values
   * - [63:60]
     - type
     - 0x3

CLOSE ends the query. The block waits until the last posting of every active
stream has been accepted and merged and every document has left the pipeline,
then returns the results and sweeps the heap.


Command state machine
=====================

.. list-table:: States seen at the ports
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - state
     - cmd_ready
     - post_ready
     - res_valid
     - left when
   * - SWEEP
     - 0
     - 0
     - 0
     - every heap entry is EMPTY, to IDLE
   * - IDLE
     - 1 (see below)
     - 0
     - 0
     - OPEN takes effect, to QUERY
   * - QUERY
     - 1 (see below)
     - active streams
     - 0
     - CLOSE accepted
   * - QUERY after CLOSE
     - 0
     - active streams
     - 0
     - every active stream ended and the pipeline empty, to DRAIN
   * - DRAIN
     - 0
     - 0
     - beats
     - beat 16 of the final burst accepted, to SWEEP

In IDLE and QUERY cmd_ready may also be 0 for single cycles, for example
between two TABLE payload words, since the table takes one entry per cycle. The
host must not depend on cmd_ready timing. cmd_ready rises no later than 256
cycles after the final beat of a query is accepted, or after the first edge
that samples rst_n high.

Legal packets
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - packet
     - legal in
     - outcome
   * - TABLE
     - IDLE
     - entries start to start + count - 1 written, state stays IDLE
   * - OPEN
     - IDLE
     - query opened, state QUERY
   * - CLOSE
     - QUERY
     - results returned, heap swept, state IDLE

Errors
------

Every error sets the error flag and has no other effect than the one listed.
A dropped header takes with it every payload word that follows it up to the
next header.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - TABLE in QUERY
     - header and payload dropped, table unchanged, the query goes on
   * - OPEN in QUERY
     - header and payload dropped, the query goes on with its own parameters
   * - CLOSE in IDLE
     - dropped
   * - unknown header (type not 0x1, 0x2, 0x3 or 0xC)
     - header and following payload dropped
   * - TABLE with count 0, or start + count above 256
     - header and payload dropped, table unchanged
   * - OPEN with term mask 0, whatever its k
     - header and payload dropped, state stays IDLE
   * - OPEN with k 0, up to release 1.3
     - header and payload dropped, state stays IDLE. From release 1.4 this is
       no error, and the query opens with k = 511 (see OPEN).
   * - payload word with no packet open
     - dropped
   * - payload word beyond the count of its packet
     - dropped, the packet itself is complete and takes effect
   * - header while a packet still expects payload
     - the open packet ends as an error. A cut OPEN has no effect. A cut TABLE
       keeps the entries already written. The new header is then judged as
       usual.


Results
=======

After CLOSE the heap is drained lowest key first. Results come in ascending
score, and among equal scores the higher doc ID comes first. EMPTY entries are
skipped, so the number of entries returned is n = min(k, D), where D is the
number of distinct doc IDs that the query's active streams carried, end markers
excluded.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [63]
     - valid entry
     - 1 for a result entry, 0 for padding
   * - [62]
     - final burst
     - 1 on every beat of the query's last burst
   * - [61]
     - error
     - the error flag, on every beat of the final burst, 0 in other bursts
   * - [60:46]
     - zero
     - always 0
   * - [45:24]
     - score
     - document score (Q9.13)
   * - [23:0]
     - doc ID
     - document

.. list-table:: Bursts
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - beats per burst
     - 16 (128 bytes)
   * - bursts per query
     - max(1, ceil(n / 16)), at most 32 (k = 511)
   * - res_last
     - 1 on beat 16 of every burst, 0 otherwise
   * - bursts before the final one
     - 16 entries each, bits 62 and 61 are 0
   * - final burst
     - the remaining entries, then padding beats up to 16
   * - padding beat
     - bit 63 is 0, bit 62 is 1, bit 61 is the error flag, every other bit 0
   * - query with no results
     - one burst of 16 padding beats

Beats of a burst, and bursts of a query, may be separated by idle cycles with
res_valid at 0. While res_ready is 0, res_valid and res_data hold.

Error flag
----------

The error flag is sticky. Any error of the section Command state machine sets
it. It is reported on every beat of the final burst of the next query to
return results, which is the query during which it was raised, or the next
one if it was raised in IDLE. It is cleared when beat 16 of that burst is
accepted, and by reset.

Bursts in releases 1.1 to 1.4
-----------------------------

Releases 1.1 to 1.4 differ from the rules above only in the burst length. The
order of results, the beat format, the padding beat, the error flag, the
handshake and reset are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - 1.1 to 1.4
   * - beats per burst
     - 8 (64 bytes)
   * - bursts per query
     - max(1, ceil(n / 8)), at most 64
   * - res_last
     - beat 8 of every burst
   * - final burst
     - remaining entries, padding up to 8
   * - query with no results
     - one burst of 8 padding beats
   * - error flag cleared, state to SWEEP
     - beat 8 of the final burst accepted


Reset
=====

rst_n is synchronous and active low and must stay low for at least 4 cycles.
A shorter reset has no defined outcome.

.. list-table:: Outputs during and after reset
   :header-rows: 1
   :widths: 18 38 44

   * - output
     - low from
     - may rise
   * - cmd_ready
     - the first edge that samples rst_n low
     - when the sweep after reset ends, in IDLE
   * - post_ready
     - the first edge that samples rst_n low
     - after the next OPEN takes effect
   * - res_valid
     - the first edge that samples rst_n low
     - in the next DRAIN
   * - res_last, res_data
     - not defined while res_valid is 0
     -

A transfer on the first edge that samples rst_n low is discarded by the block,
on every port. Reset clears the state machine, the query, the pipeline, the
heap (by the sweep) and the error flag. The length table keeps its contents.

The upstream postings decoder and the result receiver are reset with the block
by the same rst_n. After a reset the decoder presents no posting of an old
query.


Collisions and ordering
=======================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - equal doc IDs on several streams
     - one document, popped from every such stream in the same cycle, length
       code from the lowest-numbered stream, each stream's tf used
   * - equal scores
     - the lower doc ID ranks higher and is kept when only one fits in k
   * - order of postings across streams
     - free, only each stream's own order matters
   * - postings presented before OPEN
     - wait with post_ready at 0, accepted once OPEN takes effect
   * - TABLE during a query
     - error, dropped with its payload, the query scores with the old table
   * - OPEN during a query
     - error, dropped with its payload, the query goes on
   * - CLOSE during a query, streams still running
     - accepted, the block waits for every active stream's last posting
   * - any command after CLOSE, during the drain or the sweep
     - waits with cmd_ready at 0 and is judged in IDLE
   * - header while a packet expects payload
     - the open packet ends as an error, see Errors
   * - posting back-pressure
     - post_ready falls when a FIFO fills or the pipeline is stalled, no
       posting is lost
   * - command back-pressure
     - the host holds the word until cmd_ready, no word is lost
   * - result back-pressure
     - the block holds the beat and the drain pauses, no beat is lost,
       commands keep waiting
   * - reset during a command packet
     - the packet is lost. After a cut TABLE the entries that it addresses
       hold no defined value and the others are kept. Payload words of the cut
       packet sent after reset are payload with no packet open (error).
   * - reset during a posting burst
     - the query is lost, postings after reset belong to the next query
   * - reset during a result burst
     - the burst is not completed, no beat of that query follows the reset
   * - transfer on the first edge that samples rst_n low
     - discarded
   * - valid in the first cycle after reset ends
     - held by its sender, accepted once the port's ready rises

Timing that is not specified (the number of cycles from OPEN to post_ready,
from CLOSE to the first beat, between beats, and the gaps in cmd_ready) is free,
and the testbench must not depend on it.


Host rules
==========

- Doc IDs are strictly increasing within a stream.
- Every active stream ends with a posting with last set. A stream that never
  ends holds the query after CLOSE.
- No posting carries doc ID 0xFFFFFF with last clear.
- The upper bound of term s is at least
  floor(idf_s * ratio(tf_max_s, K_min) / 2^9), where tf_max_s is the largest
  tf of the term's postings (255 if unknown) and K_min the smallest K among
  the table entries that the query's length codes use. With a lower bound the
  set of documents returned is not defined.
- The table is loaded after power-up before the first OPEN.

A breach of any of these rules has no defined outcome.
