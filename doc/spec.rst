=========================
Alanyra-HSB specification
=========================

The block ``hsb`` is the HARQ soft-combining buffer of a two-layer small-cell
uplink receiver in IHP SG13G2. It sits behind the MIMO demapper, where each
spatial layer delivers one word of 16 six-bit LLRs per cycle. A combine engine
per layer reads the stored word of 16 four-bit soft bits for that position of
the circular buffer, adds the new LLRs and writes the rounded result back. Two
decoder read ports stream stored words to the turbo decoder. The store is
``BANKS`` single-port SRAM banks of 512 words of 64 bits. A request/acknowledge
register port on its own clock sets up the HARQ processes and reads the
conflict counters.

The block is implemented flat as one level and closed at 115 MHz. A timing ECO
on the routed database then raises the core clock to 120 MHz. Ports, registers
and the outcome of colliding requests are specified in *Alanyra-HSB
interface*. What the chip must provide is described in *Alanyra-HSB
integration notes*.

Function
========

Each layer has an ingress port with a valid/ready handshake. A beat carries 16
LLRs and a sideband of process, redundancy version, first-transmission flag and
start-of-transmission flag (``sop``). The ingress registers the sideband of a
``sop`` beat at the edge that accepts it and reads the process entry from the
register file in the next cycle: base, size and the start offset of the beat's
redundancy version. A register write requested after the accept takes several
cycles to cross into the core, so it cannot reach the entry. The entry stays
with the beat in one of two entry registers, and the address generator loads it
when the engine takes the beat, straight from the lookup if that is the next
cycle. It then steps one offset per beat through the process's circular
buffer, wrapping at the size, and maps each word address to a bank and row.

The engine reads the stored word, combines it with the beat and writes it
back. In a first transmission the stored word is taken as zero for the first
lap of the circular buffer, which overwrites the word. Later laps of the same
transmission repeat bits and are combined.

Each bank has an arbiter that grants one SRAM access per cycle among seven
requesters: two combine reads, two write-backs, two decoder reads and the debug
access of the register port. A pending table per bank holds the
read-modify-writes in flight and forwards their data to any later read of the
same row.

A decoder command names a process, a start offset and a length. The port
reads the process's base and size in the command's first cycle after its
accept, in the same way, and keeps them. The port returns the words
of that process from the start offset, wrapping at the size, through an output
FIFO.

Sizes
=====

.. table:: Main sizes at ``BANKS`` = 8

   =============================  =======================================================
   Item                           Value
   =============================  =======================================================
   Banks ``BANKS``                8 (legal 6 to 10, fixed after the first synthesis)
   Bank macro                     ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
   Word                           64 bits, 16 soft bits, lane i in bits 4i+3:4i
   Ingress beat                   96 bits, 16 LLRs, lane i in bits 6i+5:6i
   Capacity C                     ``BANKS`` x 512 = 4,096 words (65,536 soft bits)
   Word address                   13 bits (covers 5,120 words at ``BANKS`` = 10)
   Bank and row                   bank = w mod ``BANKS``, row = w div ``BANKS`` (9 bits)
   HARQ processes                 16
   Pending table                  4 entries per bank
   Engine LLR queue               8 beats
   Decoder output FIFO            16 words per port
   Sequence tag                   5 bits, on reads only
   Smallest full-rate process     5 words on one layer, 1 word on a decoder port
   Flops                          12,852 (planned about 8,800)
   Scan chains ``SCAN_CHAINS``    27
   =============================  =======================================================

The bank count moves area, capacity and sustained rate more than any other
choice. It is a parameter of ``hsb`` and all units follow it, including the
division by ``BANKS`` at the start of a burst when ``BANKS`` is not a power of
two. Within a burst the address generators step a bank counter that wraps at
``BANKS`` and carries into the row.

Buffer sizes
------------

A pending entry is reserved when a combine read is granted in cycle 3 and
freed when its write-back is granted in cycle 8. Without contention it lives
for five cycles. Along contiguous words an engine returns to a bank once in
``BANKS`` cycles, and at ``BANKS`` of 6 or more it holds at most one entry per
bank. Two engines need two entries. The other two entries cover a write-back
that waits behind reads and a wrap that brings an engine back to the same bank
early. A full table costs rate only, because write-backs then go ahead of reads
and the table drains.

A beat stays in the engine queue from the issue of its read (cycle 1) to the
return of its word (cycle 5). At one word per cycle five beats are queued
without contention, and the other three absorb bank waits before ``llrk_ready``
falls.

A decoder port issues a read only when its output FIFO has room for all words
in flight. From issue to FIFO write is five cycles, and the output register
and the registered ``deck_out_ready`` add about two. About seven words
therefore keep one word per cycle. The remaining nine cover bank waits of up to
about nine cycles without a gap in the output stream.

An engine has at most 8 reads outstanding and a decoder port at most 16, well
within the 32 values of a 5-bit tag. The modular compare of a tag against the
next-tag counter is therefore unambiguous. The counters of ordering rule 6 are
5 bits wide for the same reason. Between accept and combine-read grant a layer
holds at most its skid buffer and its queue, far fewer than 31 beats.

Combine arithmetic
==================

A stored soft bit s is 4-bit two's complement in [-7, 7] and stands for an LLR
of 4s. The value -8 is never written and is read as -8 if it is ever present.
A new LLR l is 6-bit two's complement in [-32, 31]. For each lane:

.. math::

   c = \mathrm{clamp}(l + 4s,\ -31,\ 31)

   r = \mathrm{sign}(c) \cdot \min\left(7,\ \left\lfloor \frac{|c| + 2}{4} \right\rfloor\right)

The rounding is half away from zero. The result is symmetric, r(-c) = -r(c),
and the stored value has no bias.

.. table:: Result magnitude against combined magnitude

   ============  ======
   \|c\|         \|r\|
   ============  ======
   0 to 1        0
   2 to 5        1
   6 to 9        2
   10 to 13      3
   14 to 17      4
   18 to 21      5
   22 to 25      6
   26 to 31      7
   ============  ======

In a first transmission s is taken as 0 while fewer than size words of that
transmission have been accepted since its ``sop``. The first-transmission read
still reserves a pending entry and may read the SRAM. The engine ignores the
data.

Units
=====

Each unit is one module in one file.

.. table:: Units

   =======================  ============  =========================================================
   Unit                     Count         Function
   =======================  ============  =========================================================
   ``hsb``                  1             Top level, instances and wiring only
   ``hsb_ingress``          2             Pin registers and skid buffer of one layer, and the process
                                          entries of its ``sop`` beats
   ``hsb_addr_gen``         4             Base, size and offset to bank and row, two for the engines
                                          and two for the decoder ports
   ``hsb_combine``          2             Read issue, combine and write-back, in order, with the
                                          LLR queue
   ``hsb_bank``             ``BANKS``     Two request registers per read requester, arbiter,
                                          pending table, forwarding, SRAM, capture register,
                                          conflict flag
   ``hsb_arbiter``          ``BANKS``     Seven-way round-robin grant
   ``hsb_pending_table``    ``BANKS``     Entries of one bank, row compare and forward select
   ``hsb_read_return``      1             Next-tag counters, and the per-requester selection of
                                          the banks' capture registers
   ``hsb_dec_port``         2             Command accept, ordering hold, address generation, FIFO
                                          and ``last`` flag
   ``hsb_fifo``             2 or more     Flop FIFO
   ``hsb_regs``             1             Core-domain registers, counters, debug access and status
   ``hsb_reg_port``         1             Register-clock side of the register port and its crossing
   ``hsb_sram``             ``BANKS``     SRAM macro wrapper
   ``hsb_clock_gate``       several       Wrapper of ``sg13g2_slgcp_1``
   ``hsb_sync``             several       Two-flop synchronizer
   ``hsb_reset_sync``       3             Reset synchronizer: the core reset on each clock and the
                                          register reset on ``clk_reg``
   =======================  ============  =========================================================

The SRAM wrapper ties the bit mask to all ones, ``A_DLY`` to 1 and the BIST
inputs to 0. The reset synchronizer asserts asynchronously and releases after
two flops. When ``test_mode`` is 1 it passes the reset pin straight through,
so that the tester controls the resets in scan.

Pipeline
========

Cycles count from the ``clk_core`` edge that accepts an LLR beat.

.. table:: Combine path

   ==========  ==================================================================
   Cycle       Stage
   ==========  ==================================================================
   0           Beat in the ingress register
   1           Address generator gives bank, row and first-lap flag
   2           Request in the bank's request register for that requester
   3           Arbitration, pending-table compare and forward select, SRAM
               address and controls registered at the end of the cycle
   4           SRAM access, word (or forwarded word, delayed one register to
               match) captured in the bank's capture register
   5           Return unit selects the word for the requester and registers it
   6           Combine
   7           Write-back issued to all bank slices, the entry takes its data
   8 or later  Write-back granted and written
   ==========  ==================================================================

LLR accept to write-back issue takes 7 cycles without contention, against a
limit of 8. A decoder command follows the same stages to cycle 5 and the word
is valid at the port in cycle 6 or 7, against a limit of 8. A read and its own
write-back are granted at least five cycles apart. Along contiguous words the
engine reads word w + 5 in the cycle in which the write-back of word w is
granted, and for ``BANKS`` from 6 to 10 the two lie in different banks. At a
wrap or a new ``sop`` the read of one word and the write-back of an earlier
one can meet in a bank. That is counted as a conflict like any other.

Ordering
========

Each bank serves seven requesters.

.. table:: Requesters of a bank

   ======  ===================================  ==========
   Name    Requester                            Tagged
   ======  ===================================  ==========
   CR0     Combine read of engine 0             yes
   CR1     Combine read of engine 1             yes
   WB0     Write-back of engine 0               no
   WB1     Write-back of engine 1               no
   DR0     Decoder read of port 0               yes
   DR1     Decoder read of port 1               yes
   DBG     Debug access of the register port    no
   ======  ===================================  ==========

The grant, the pending-table compare and the forward select are decided in the
same cycle, so a read and a write-back of one word cannot pass each other.
The rules as built are:

1. A granted combine read reserves a pending entry for its row, and so does a
   first-transmission read. The write-back gives the entry its data, and the
   entry is freed when the write-back is granted. A write-back needs no new
   slot.
2. A read of a row whose entry is reserved without data waits. A read of a row
   whose entry holds data is given that data. A combine read that is given
   forwarded data takes over the entry, which returns to reserved without data
   under the new engine, and the older write is dropped because the new
   write-back carries its value. A debug write waits while its row has any
   entry.
3. Reads win the round-robin over write-backs, since a waiting write-back
   forwards its data. When a bank's table is full its write-backs go ahead of
   reads, and a combine read that would need a new entry waits. A combine read
   that takes over an entry with data needs no new slot and may proceed.
4. Sequence tags are carried by reads only. A read is granted only when its tag
   equals its requester's next tag, a counter seen by all banks and advanced
   in the grant cycle. Each requester's words therefore return in issue order,
   at most one per cycle. A write-back may be granted in any order once its
   entry holds data. The debug access has at most one request outstanding and
   needs no tag.
5. Reads and write-backs of one row take effect in grant order. A read
   returns the value after all read-modify-writes granted before it.
6. A decoder command issues no read until every LLR beat accepted on either
   layer up to and including the cycle of the command's accept has had its
   combine read granted. The pending table orders the rest, so a decoder read
   returns the combined value of every beat accepted before its command. Each
   layer counts accepted beats and granted combine reads in 5 bits. The
   decoder port takes a snapshot of the accept counts in the command's first
   cycle in the port, when they include the beats of its accepting edge and no
   later one, keeps it from then on and compares it with the granted counts.

A bank holds two request registers for each read requester, the second behind
the first in tag order, and only the first takes part in the arbitration. An
engine or a decoder port counts per bank the reads that it has issued and not
yet seen granted. It issues a read to a bank while that count is below 2, or at
2 in the cycle in which it sees a grant from that bank. One port can therefore
read one bank in successive cycles at one word per cycle when nothing contends.
A read that waits stands in the bank as a request, and the bank's conflict
counter counts its cycles.

Each bank's round-robin pointer marks the requesters above the last grant of
their priority class. Within a class those go first, in index order, and then
the others from the lowest index. The reads (CR0, CR1, DR0, DR1 and DBG) and
the write-backs (WB0 and WB1) never share a class, and a grant moves the
pointer only for the requesters of its own class. A read grant therefore
leaves the write-backs' position where it was, and a write-back grant leaves
the reads' position.

A read is eligible in a cycle in which its tag matches and rules 2 and 3 let it
through. Its wait is counted in grants of its bank to other requesters while it
stays eligible. A write-back's wait is counted only in the cycles in which its
bank's table is full, when it is urgent. With room in the table it waits behind
reads by rule 3 while its data is forwarded, and no pointer can bound that
wait.

.. table:: Longest wait in grants to other requesters

   ==========================  ========================================  ============
   Requester                   Grants counted                            Longest wait
   ==========================  ========================================  ============
   CR0                         while it stays eligible                   6
   CR1                         while it stays eligible                   6
   DR0                         while it stays eligible                   7
   DR1                         while it stays eligible                   7
   DBG                         while it stays eligible                   7
   CR0, row without an entry   in every cycle with room in the table     4
   CR1, row without an entry   in every cycle with room in the table     4
   WB0                         in every cycle with the table full        1
   WB1                         in every cycle with the table full        1
   ==========================  ========================================  ============

For a combine read of a row without an entry the grants are counted from its
load to its grant, in the cycles in which it is eligible. These bounds hold as
long as no other read gives its row an entry in the meantime.

With the table full at the start of its wait, a read can lose to a write-back,
then to each of the four other reads, and to one more write-back after each
combine read that fills the table again. This gives 7 grants for the decoder
and debug reads and 6 for a combine read, for which the other engine's read is
the only one that refills the table while it stays eligible. Write-backs take
turns in the same way, so WB1 is granted within one grant to WB0.

Each class keeps its own position because a position moved back to CR0 by
every write-back grant would let engine 0 and a decoder read keep CR1 waiting
without bound. With the table full the bank would then grant WB0 and CR0 or
DR0 in turn, and CR1 would lose every cycle although it stays eligible.

The pointer's CR0 bit is never set, since no requester lies below CR0, so the
pending table gives a free entry the row of CR1 exactly when the pointer's CR1
bit is set, which is the order in which the arbiter takes them.

The banks are alike, so the same traffic into any bank from reset gives the
same grants, stalls and conflict counts.

Write-backs carry no tag because forwarding can drop one. A tag given to the
dropped write-back would leave a gap in the order that no grant could close,
and the engine would hang.

The critical logic path of the block is the grant decision in cycle 3. It is a
9-bit row compare against the pending table, the forward select, the seven-way
round-robin and the bank address multiplexer into the SRAM. Beside it, the
next-tag counters run from each bank's grant back to all banks in one
cycle across the die. Neither can be pipelined without breaking rule 5 or the
latency limits.

Protocol model
--------------

The message protocol between the requesters and one bank, and the bank
pipeline cycle by cycle with its tables, are model-checked in Murphi (``make
model``). Both check ownership (one entry per row, a write-back only into an
entry its engine owns), data (every read returns the value after every
read-modify-write granted before it), order (each requester's words return in
issue order) and drain (every state empties within 24 cycles once new requests
stop). Neither found a counterexample to the rules above. Each check was seen to
fail on a deliberately broken copy of a model (a decoder read that skips
forwarding, a takeover that keeps the old owner, a grant without the tag
compare, write-backs granted only when the table is full).

.. table:: Model runs

   ========  ===============================  ===================================================  ====================  ========
   Model     Round-robin pointer              Size                                                 States                Time
   ========  ===============================  ===================================================  ====================  ========
   Messages  none, any ready request          one bank, 2 rows, 2 entries, 2-bit tags              1,450,016             35 s
   Messages  none, any ready request          one bank, 3 rows, 2 entries                          8,561,668             267 s
   Pipeline  reads per class, write-backs by  two banks of 2 rows, 2 entries                       721,332               88 s
             lowest entry
   Pipeline  every grant, to release 1.4      as above                                             835,425               97 s
   Pipeline  per class in bank 0              as above                                             1,418,100             183 s
   Arbiter   every grant, to release 1.4      one bank, 4 entries, CR0, DR0, DR1 or DBG            81,085 to 86,809      2 to 5 s
   Arbiter   every grant, to release 1.4      one bank, 4 entries, cycle search for CR0            118,283               4 s
   Arbiter   per class                        one bank, 4 entries, bound of each requester         27,853 to 175,346     1 to 5 s
   Arbiter   per class                        one bank, 4 entries, cycle search of each requester  236,615 to 2,175,537  5 to 78 s
   ========  ===============================  ===================================================  ====================  ========

The models settle these points, which the RTL follows: a forwarded read uses
its bank's one grant of the cycle and advances its tag; with a full table a
write-back that holds data goes ahead of every read, while reads that need no
slot can still be granted if no entry holds data; the compare and the full flag
use the table as it stood at the start of the cycle. The decoder hold of rule 6
compares each layer's granted count with its snapshot for equality, so the
match is latched per layer from the command's first cycle in the port while
the port waits for the other layer.

The pointer per class is that of the RTL (section Ordering). Runs marked every
grant used the pointer of release 1.4 and earlier, which moved past every grant,
write-backs included, so that a write-back grant put CR0 first. The first
pipeline run orders the reads per class and grants write-backs from the lowest
entry with data. The last gives bank 0 the write-back turns of the RTL and
leaves bank 1 as in the first run, because with turns in both banks the run
took 348 s (2,788,020 states, no error). No pipeline run finds an ownership,
data, order or drain error. The runs other than ``make model`` are made by
``make model-arbiter`` and ``make model-feco``.

The arbiter model holds one bank with the 4 entries of the RTL, in which an
entry takes its data 5 cycles after the grant that reserved it, and keeps only
the watched read as a request. A request that loses changes nothing in the
bank, so every other read is offered in the cycle in which it wins. With the
pointer per class it gives the bounds of section Ordering. Each is the smallest
that passes, and each run with a bound one lower fails. For each of the seven
requesters a cycle search finds no cycle of states that keeps an eligible read
or an urgent write-back from its grant. With the pointer of release 1.4 the
model bounds CR0, DR0, DR1 and DBG at 5 grants and WB0 at 0, and the bounds of
CR1 and WB1 fail. Its cycle searches find CR1 never granted while the grants
alternate between WB0 and CR0, although it stays eligible by taking over an
entry that holds data. They also find WB1, and CR1 reading a row without an
entry, never granted while WB0, DR0 and CR0 repeat with the table full in every
third cycle. Replayed in the simulator, that traffic kept CR1 eligible through
100 grants on the bank of release 1.4, and a bank with the pointer per class
granted CR1's second read in the cycle in which it became eligible.

The message and pipeline models leave out the seven-way round-robin order (the
message model grants any ready request, and the pipeline model orders only the
two combine reads), first-transmission reads, the decoder hold, debug (pipeline
model) and the address stage. The pipeline model joins the SRAM access and the
capture register into one stage. Row values are kept modulo 2, and starvation
under continuous traffic is checked only for the arbiter order. The arbiter
model keeps no rows, data or other banks, and lets the debug requester return
in the cycle after its grant, which the register port cannot do. It counts a
write-back's wait only in the cycles with the table full, and a combine read's
wait over every cycle with room only for a row without an entry. A read of a
row that the engines keep taking over is eligible only in the cycle in which
the entry gets its data, and counted over those cycles it can wait without
bound under either pointer. Every run holds one request of each requester in
a bank, where the banks now hold two. A debug write to a word under continuous
combining (a process of four words or fewer on both layers) can wait until the
combining stops, because takeovers keep an entry on its row.

Clocks, resets and modes
========================

.. table:: Clocks

   ============  ===========================================  ============
   Clock         Functional                                   Scan shift
   ============  ===========================================  ============
   ``clk_core``  8.695 ns (115 MHz), 8.333 ns (120 MHz) in     40 ns
                 the ECO revision
   ``clk_reg``   25 ns (40 MHz), asynchronous to the core     40 ns
   ============  ===========================================  ============

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clocks from one 25 MHz source with ``scan_en`` and ``test_mode`` at 1, and the
two clocks are timed together. Clock gates sit on each engine, each ingress
port and each decoder port. Their test enable is ``scan_en``. A gate passes no
clock edge while its unit is idle. A decoder port is idle from its second
cycle with no command offered and no word owed. The engines and ingress ports
are idle once nothing has moved at the LLR and decoder ports for 32 cycles,
which covers the 7 cycles from accept to write-back issue and the 24 cycles in
which the protocol model drains a bank's table.

Each domain has an active-low reset (``rst_core_n``, ``rst_reg_n``) with
asynchronous assertion and synchronous release. The SRAMs are not reset. The
register port crosses between the domains with three levels, each through a
two-flop synchronizer:

* ``req`` from the register side to the core, with the access held in
  register-domain flops while it is 1
* ``busy`` from the core, raised when the core takes the request and lowered
  when the access is complete and ``req`` is low
* ``done`` from the core, raised with the read data held in core-domain flops
  when the access is complete, and lowered when ``req`` is seen low

The register side takes a new access only when both ``busy`` and ``done`` are
low. It holds ``req`` until it sees ``done``, then captures the read data,
acknowledges and lowers ``req``. The register side's synchronizer of ``busy``
and ``done`` resets to 1 on both, so after a reset no access starts until the
core's real levels have crossed.

A register-domain reset alone leaves the core and its registers running. An
access already taken by the core completes without an acknowledge, and the
register side waits for ``busy`` and ``done`` to be low before it takes the
next one. A core reset alone clears the core registers, process table,
counters, pending tables, queues and FIFOs, and lowers ``busy`` and ``done``.
On the register side it also resets the request and the ``busy`` and
``done`` synchronizer, asserted with ``rst_core_n`` and released by a two-flop
synchronizer on ``clk_reg``. An access whose acknowledge is not yet
registered when the reset comes is therefore never acknowledged, and an
acknowledge already registered stays for its cycle. The port is disarmed by
its own acknowledge and not by the reset, so a request that still stands
starts again after the release, against the reset values, and is acknowledged
once, while an access acknowledged before the reset does not run again.
Write-backs held in the pending tables are lost, and the SRAM pins are
driven through logic from request registers that can change inside the SRAM's
timing window when the reset is asserted. A core reset therefore makes all
stored words undefined until a new first transmission writes them. The
behaviour at the ports is given in *Alanyra-HSB interface*, section Resets.

Timing budgets
==============

Setup uncertainty is 0.261 ns on ``clk_core`` (3% of 8.695 ns) and 0.75 ns on
``clk_reg``. The 0.261 ns also binds the 120 MHz revision. Hold uncertainty is
50 ps, and timing uses 5% late and early derates on cells and nets.

SRAM read path
--------------

The SRAM read is the tightest path. Clock to data out is 6.3 to 6.7 ns at the
slow corner (1.08 V, 125 C) across the Liberty table, whose top already
includes the largest tabulated output load. The margin below assumes up to
1.5 ns of clock path after the point common to the SRAM clock pin and the
capture register, which costs 0.15 ns at the 5% derates.

.. table:: SRAM read path at the slow corner

   ====================================  ==================  ==================
   Term                                  115 MHz (ns)        120 MHz (ns)
   ====================================  ==================  ==================
   Period                                8.695               8.333
   Setup uncertainty                     -0.261              -0.261
   Clock to data out, late derate        -6.615 to -7.035    -6.615 to -7.035
   Clock path derate after common point  -0.15               -0.15
   Left for wire and capture setup       1.67 to 1.25        1.31 to 0.89
   ====================================  ==================  ==================

About 0.9 ns is left at 120 MHz in the worst case. Each capture register bit is
therefore placed within 100 um of its data-out pin, and the SRAM clock pins are
balanced with their capture registers instead of being clocked early. Hold into
the SRAM's data pins is about 1 ns at the slow corner and is met with delay
cells. All other register-to-register paths are planned to meet 8.333 ns after
placement, because the ECO cannot add flops.

Port budgets
------------

Inputs are registered at their pins and outputs come straight from flops. The
only logic between a pin and its flop is the ingress skid-buffer select. The
external delays are counted from the mean clock arrival at the port registers,
with a driver of ``sg13g2_buf_2`` and a load of 20 fF. Minimum external delays
are 0.

.. table:: Port budgets (setup)

   ==================================  ===========  ============  ============  =============  =============
   Ports                               Budget       Outside at    Inside at     Outside at     Inside at
                                                    8.695 ns      8.695 ns      8.333 ns       8.333 ns
   ==================================  ===========  ============  ============  =============  =============
   ``llrk_*``                          40%          3.48          4.96          3.33           4.74
   ``deck_cmd_*``                      45%          3.91          4.52          3.75           4.32
   ``deck_out_*``                      50%          4.35          4.09          4.17           3.91
   ``reg_*`` inputs and outputs        10 ns        10.00         14.25         10.00          14.25
   ==================================  ===========  ============  ============  =============  =============

Each budget covers the inputs and outputs of its interface. For
``llrk_ready``, ``deck_cmd_ready`` and ``deck_out_ready`` this is the project's
choice. The register port is
timed on ``clk_reg`` at 25 ns in both revisions.

Floorplan
=========

Data flows from west to east. LLRs enter on the west edge and words leave on
the east edge. The register port, scan, resets and clocks enter on the south
edge. The SRAMs are unrotated and placed as four rows of two, with each pin
edge facing a horizontal street.

.. table:: SRAM rows from north to south

   ==================================  =================  ======================
   Row                                 Banks              Orientation
   ==================================  =================  ======================
   A, on the core's north edge         0, 1               R0, pins down
   North street                        slices of 0 to 3
   B                                   2, 3               MX, pins up
   C, back to back with B              4, 5               R0, pins down
   South street                        slices of 4 to 7
   D, on the core's south edge         6, 7               MX, pins up
   ==================================  =================  ======================

The west zone holds the ingress ports, the engines and their address
generators, and feeds both streets. The east zone holds the decoder ports. The
zones also take the ends of the streets, with engine staging at the west ends
and decoder FIFOs at the east ends. Each bank slice runs along its SRAM's pin
edge, with its capture register spread along that edge. The two SRAMs of a row
stand 10 um apart. In row D the gap is 20 um, which brings the core clock pin
to the middle of the south street. Halos are 20 um on pin edges and 5 um on the
others. The register port and ``clk_reg`` enter on the south edge of the west
zone, and the scan pins on the south edges of both zones.

Nothing crosses the SRAMs on Metal2 or Metal4, which they block. Metal5 runs
east to west over the banks and carries the buses into the streets, and north
to south traffic uses the zones. Macro and pin placement are
scripted by query and follow ``BANKS``.

Area and outline
----------------

Area is derived from the flop count rather than the cell count. Utilization is
standard-cell area after scan insertion over core area less SRAM area. The
synthesis buffers that the flow removes before placement (the base and the
derivative at the floorplan, the low-power levels at global placement) are not
counted, since repair buffers again from placed wire lengths.

.. table:: Area at ``BANKS`` = 8 (planned)

   ==================================  ===================================  ==============
   Quantity                            Derivation                           Value
   ==================================  ===================================  ==============
   Scan flops                          8,800 x 63.5 um2                     0.559 mm2
   Other cells                         22,000 at about 11.4 um2             0.251 mm2
   Standard cells                                                           0.81 mm2
   SRAMs                               8 x 784.48 x 191.34 um               1.201 mm2
   Core less SRAMs at 56%              0.81 / 0.56                          1.446 mm2
   Core                                                                     2.647 mm2
   Outline at 3:2                                                           1,990 x 1,330 um
   SRAMs with halos                    inside the core                      1.359 mm2
   Cell density outside halos          0.81 / 1.288                         about 63%
   ==================================  ===================================  ==============

A row of two SRAMs is 1,579 um wide (1,589 um in row D). This leaves about 400
um of width for the west and east zones together, or 391 um inside the side
halos. The zones' logic of about 0.34 mm2 then fills about 65% of their 0.52
mm2 before the street ends are counted. The four SRAM rows are 765 um high and
leave 565 um. With rows B and C 10 um apart, each street is about 277 um high
and 237 um between the pin-edge halos.

The first synthesis gave far more cells than planned (see the run records),
so the outline was set from the measured area instead. The planned size is
corrected to 69,000 cells from that synthesis at eight banks (68,607 cells at
RTL freeze, against the estimate of about 31,000), and the sign-off size check
reads the synthesized netlist against it.

.. table:: Area and outline from the synthesized netlist at RTL freeze

   ==================================  ===================================  ==============
   Quantity                            Derivation                           Value
   ==================================  ===================================  ==============
   Standard cells with scan flops      68,607 cells, 12,096 scan flops      1.29 mm2
   Core less SRAMs at 56%              1.29 / 0.56                          2.30 mm2
   Core                                with 1.201 mm2 of SRAM               3.51 mm2
   Core outline at 3:2                 on the site and row grid             2,292.96 x 1,530.90 um
   Die                                 core and a margin of about 10 um     2,313.12 x 1,553.58 um
   ==================================  ===================================  ==============

From RTL freeze on, the outline is an input. The floorplan takes this core
and die as numbers, the floorplan check holds the utilization at the
floorplan to 56% within one point, and the die area is a locked sign-off goal
of at most 3,593,700 um2. The RTL of release 1.5 has 71,879 cells and 12,852
scan flops at synthesis. With its 8,079 synthesis buffers that reads 59.0%;
the base removes them at the floorplan and reads 55.4%.
The wider core leaves about 690 um of width for the two zones and makes the
streets about 370 um high.

Power grid
----------

The grid is Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The block's supply pins (``VDD``, ``VSS``) are on TopMetal1, and
TopMetal2 is left to the chip. Metal5 straps cross each SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Their pitch is chosen against the
Metal5 tracks that the buses need over the banks. Static IR drop is within 3%
of the supply per rail (36 mV at 1.2 V), with the power of the bench's workload
run and the supply fed at the TopMetal1 pins.

Clock tree and scan
===================

The core clock enters at the row D gap and is built as one tree with a fanout
of 8 at most, the kit's limit. Its 11,460 sinks then need at least five
levels. The SRAM clock pins are balanced with their capture registers. The
tree is built for 120 MHz from the start, because the ECO freezes its
structure.

All flops are scan flops. The chains are stitched by location after global
placement, balanced to within one flop, with at most 500 flops each. The
register-clock flops sit at the head of one chain behind a lockup latch. No
chain ends on the first stage of a synchronizer, and ``scan_en`` is buffered
as a tree. The scan ports stand in the RTL with ``scan_out`` tied to 0 until
the chains are stitched.

.. table:: Scan chains

   ==================================  ===========================
   Quantity                            Value
   ==================================  ===========================
   Flops at the first synthesis        12,056
   Chains, ceil(12,056 / 450)          27
   Flops per chain                     428 or 429 (11,576 flops)
   Most flops at 500 per chain         10,000
   ==================================  ===========================

The chain count is fixed at the first synthesis, before the pins are placed,
and does not change in the ECO.

Revisions
=========

The 115 MHz database is the base and its netlist is frozen. The 120 MHz
revision keeps its function, outline, pins, SRAM placement, grid and clock tree
structure. Each ECO round is a script on the routed database of the round
before it that resizes, buffers and moves cells by at most 20 um, adds no flop
and touches at most 3% of the instances. Each round is proved equivalent to
the frozen netlist, and the last one is signed off at 8.333 ns against the same
limits. The setup uncertainty stays at 0.261 ns, which is 11 ps more than 3% of
8.333 ns.

The disturbance budget counts the instances of the routed base other than the
eight SRAMs and the fill cells, which are physical only and are laid again
wherever a cell needs room. Clock tree cells, antenna diodes and tie cells are
counted.

.. table:: ECO disturbance budget

   ==================================  ===================================  ==============
   Quantity                            Derivation                           Value
   ==================================  ===================================  ==============
   Instances of the base               placed cells less SRAMs and fill     82,875 in 1.0
   Budget                              3% of the base, rounded down         2,486 in 1.0
   Instances changed                   added + removed + resized + moved    counted once a kind
   Largest move                        x plus y from the place in the base  20 um
   ==================================  ===================================  ==============

A cell that is both resized and moved counts twice. Moves are measured from
the cell's place in the base, so moves in two rounds add up. The figures in the
table are those of the base of release 1.0. Every level was laid out again for
release 1.5, and the README gives its figures.

Releases 1.3 and 1.4 carried the arbiter rule of section Ordering in
``hsb_feco``, a functional ECO on the routed database of the 120 MHz revision.
Every level now has the rule in its RTL, and ``hsb_feco`` is no longer built.
Its patches, scripts and sign-off configuration stay in ``eco/`` and
``signoff/``, outside the build and CI, and run at commit 3d03656.

Ten-bank derivative
===================

The derivative ``hsb_b10`` is the same RTL at ``BANKS`` = 10, selected by the
defines ``HSB_BANKS`` and ``HSB_SCAN_CHAINS`` (``make b10-synth`` and the other
``b10-`` targets). It is closed at 120 MHz from the start. Clocks, modes, port
names, port budgets and the ordering rules are those of the base. Everything
that differs lies in generate branches that a power-of-two bank count does not
elaborate.

.. table:: Sizes at ``BANKS`` = 10

   =============================  =======================================================
   Item                           Value
   =============================  =======================================================
   Capacity C                     10 x 512 = 5,120 words (81,920 soft bits)
   Word address                   13 bits, as at eight banks
   Bank and row                   bank = w mod 10, row = w div 10 (9 bits)
   ``deck_cmd_start``             13 bits, $clog2(``BANKS`` x 512)
   Core clock                     8.333 ns
   =============================  =======================================================

Address division
----------------

At ten banks the division by ``BANKS`` is a constant multiply, too slow to
follow a process-table read in one cycle. It is therefore done where the
register port or the decoder port leaves time for it, and the address
generators only load:

- A write of ``PROC_BASE``, ``PROC_START1`` or ``PROC_START23`` runs a serial
  divider on base and on all three start offsets of the written process, one
  quotient bit per cycle, and then stores bank and row of the base and of the
  first word of each redundancy version (base + start). The register file keeps
  these 52 bits per process beside the linear values, which are still the ones
  read back. A ``sop`` beat takes the split base and the split first word of
  its redundancy version with the rest of its entry, in the cycle after its
  accept. The generator loads that first word, and the base at the wrap.
- A write of ``DEBUG_ADDR`` is split the same way, and ``DEBUG_CMD`` copies the
  stored bank and row into the debug request.
- A decoder command takes the split base with its base and size in its first
  cycle after the accept, and then passes the port's pending register. In that cycle
  the start is split from two constant tables (bank and row of its bits 12:6 and
  of its bits 5:0) with one bank carry. The burst start in the next cycle adds
  base and start with a bank carry, as the base design does.

A write that is split is marked done 15 core cycles later than other writes,
in the cycle in which the split values are stored. The
acknowledge follows later, after the crossing back to ``clk_reg``, so a ``sop``
beat or command that the port accepts after the acknowledge always takes the
linear and the split values of the same write.

Latencies
---------

.. table:: Latencies without contention at ``BANKS`` = 10

   ====================================  ========  ===============  =====
   Path                                  Cycles    At eight banks   Limit
   ====================================  ========  ===============  =====
   LLR accept to write-back issue        7         7                8
   Decoder command to first word         7         6                8
   ====================================  ========  ===============  =====

The decoder port's extra cycle is the pending register, through which every
command now passes. A following command waits there while the current one is
read and starts without a gap, so the sustained rate does not change.

Planned size
------------

Synthesis at 8.333 ns (run 26) gave the figures below. They replace the plan's
estimate of about 80,000 cells and 13,300 flops. The split tables and the
divider add about 950 flops and 3,000 cells to the ten-bank trial.

.. table:: Synthesis of ten banks at 8.333 ns, run 26

   =============================  ==============
   Figure                         Value
   =============================  ==============
   Cells (SRAMs not counted)      83,226
   Flops                          14,308
   Standard-cell area             1.340 mm2
   WNS / TNS (estimate)           -0.560 / -2.68 ns
   =============================  ==============

The worst paths after synthesis are the bank grant and next-tag loop of
ordering rule 4, which cannot be pipelined. The address paths now have at
least 0.30 ns of slack.

Floorplan and scan
------------------

Ten SRAMs do not fit the base's four rows of two with streets deep enough for
their slices, so rows A and D hold three SRAMs each on the north and south
edges of the core, and rows B and C two each, back to back in the middle. Each
street carries five bank slices. The zones beside rows B and C hold the
ingress ports and engines (west) and the decoder ports (east) and take the
streets' ends. The core clock enters through the 20 um gap between banks 7 and
8 of row D, and the other south pins beside the ends of row D, two thirds of
the spare width lying at the west end, where the register port is.

.. table:: Outline of the derivative, set from run 26 at 56% and about 3:2

   ===============================  ===================================================
   Item                             Value
   ===============================  ===================================================
   Core                             2,529.60 x 1,689.66 um (aspect 1.50)
   Die                              2,549.76 x 1,712.34 um, 4,366,056 um2
   Rows from north                  A: banks 0 to 2 (R0), B: 3 and 4 (MX), C: 5 and 6
                                    (R0), D: 7 to 9 (MX)
   Streets                          417 um between the halos, banks 0 to 4 north,
                                    5 to 9 south
   Utilization at the floorplan     58.8% with scan, RTL of release 1.5
   Scan chains                      32 of 447 or 448 flops (ceil(14,308 / 450))
   ===============================  ===================================================

During global placement each bank slice is held in front of its SRAM's pins,
and the next-tag counters of ordering rule 4 in a region of 120 x 40 um in the
middle of the south street, so that placement does not depend on the seed.
The grant and next-tag loop crosses rows B and C once, through a zone, for the
banks of the north street. Soft blockages 40 um deep keep cells out of the
four places where a zone meets a street.

Low-power revision
------------------

The low-power revision ``hsb_b10_lp`` is the derivative's RTL with register
clock gates inferred at synthesis (``make lp-synth`` and the other ``lp-``
targets), at 120 MHz, within 120 mW on the workload at the typical corner.
Synthesis turns the enable of every register group of four bits or more into
an ``sg13g2_slgcp_1`` gate, except for the registers of the one-cycle paths
into the SRAMs (each bank's request registers, pending table and arbiter, and
the next-tag counters), which keep a free clock on their SRAM's branch of the
tree. Each inferred gate takes ``scan_en`` on its test enable, as the six gates
of the RTL do, so every flop is clocked in scan shift, and is placed at the
centre of the flops that it drives.

Outline, pins and pin order, SRAM placement, power grid and feed points are
those of the derivative's layout. The layout reads the pins from the
derivative's routed DEF and places none of its own. Utilization at the
floorplan is therefore what the smaller netlist leaves, 51.6% with scan on the
RTL of release 1.5, against the 56% that the floorplan check holds every level
to. The miss is listed in
``signoff/pending``, and a low-power level at 56% would need an outline and
pins of its own.

.. table:: Netlists of the derivative and of its low-power revision

   ==============================  ===========  ===========
   Item                            ``hsb_b10``  ``hsb_b10_lp``
   ==============================  ===========  ===========
   Cells at synthesis              83,226       65,962
   Clock gates, RTL and inferred   6 and 0      6 and 1,378
   Register bits behind a gate     RTL gates    7,960 more
   ==============================  ===========  ===========

Second stepping
---------------

The second stepping ``hsb_b10_s2`` is the derivative's RTL at ten banks with
the low-power revision's register clock gates, at 120 MHz, within 120 mW on
the workload at the typical corner. Synthesis reads the functional
constraints and two lines that time the core clear's ports on the core clock
(``constraints/hsb_b10_s2_synth.sdc``), which layout and sign-off do not read.

The level has an outline and pins of its own at 56% utilization at the
floorplan (56.2% on the RTL of release 1.5): core 2,485.92 x 1,629.18 um, die
2,506.08 x 1,651.86 um. The
arrangement of the derivative is kept, rows of three, two, two and three SRAMs
around two streets. The core's width is set by row D (2,383.44 um with its
gaps) and the south pins, which stand one a Metal2 track beside its ends, 112
west of it and 32 east. Every pin lies on the same edge as in release 1.1 and
in the same order along it.

Verification figures
====================

.. table:: Figures and their limits

   ==================================  ===============================  ==========
   Figure                              Measured by                      Limit
   ==================================  ===============================  ==========
   ``sustained_rate_permille``         top-level bench, workload run    800 or more
   ``read_latency_cycles``             top-level bench, latency run     8 or fewer
   LLR accept to write-back issue      combine unit bench               8 or fewer
   ==================================  ===============================  ==========

The sustained rate is the lowest of the four streams' words per cycle, times
1000, over a steady window with both layers combining and both decoder ports
streaming. The read latency is the largest number of cycles from a command's
accept to its first word, without contention.
