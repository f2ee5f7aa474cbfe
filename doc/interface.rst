=====================
Alanyra-HSB interface
=====================

The block ``hsb`` has two LLR ingress ports, two decoder ports, a register port
and the scan ports. The LLR and decoder ports are synchronous to the rising
edge of ``clk_core`` and the register port to the rising edge of ``clk_reg``.
Inputs are sampled into flops at the pins and outputs are driven from flops.
On a valid/ready pair a transfer takes place at a rising clock edge at which
both are 1. In the port names k stands for 0 or 1. Sizes, arithmetic and
timing budgets are given in *Alanyra-HSB specification*.

Ports
=====

.. table:: Ports of ``hsb``

   ======================  =====  ===============  ==========  ======================================================
   Port                    Dir    Width            Clock       Function
   ======================  =====  ===============  ==========  ======================================================
   ``clk_core``            in     1                            Core clock, 115 MHz (120 MHz in the ECO revision)
   ``clk_reg``             in     1                            Register port clock, 40 MHz, asynchronous to the core
   ``rst_core_n``          in     1                async       Core reset, active low
   ``rst_reg_n``           in     1                async       Register port reset, active low
   ``llrk_valid``          in     1                clk_core    Beat valid
   ``llrk_ready``          out    1                clk_core    Beat ready
   ``llrk_data``           in     96               clk_core    16 LLRs, lane i in bits 6i+5:6i
   ``llrk_process``        in     4                clk_core    HARQ process, read at the accepting ``sop`` edge
   ``llrk_rv``             in     2                clk_core    Redundancy version, read at the accepting ``sop`` edge
   ``llrk_first``          in     1                clk_core    First transmission, read at the accepting ``sop`` edge
   ``llrk_sop``            in     1                clk_core    First beat of a transmission
   ``deck_cmd_valid``      in     1                clk_core    Command valid
   ``deck_cmd_ready``      out    1                clk_core    Command ready
   ``deck_cmd_process``    in     4                clk_core    HARQ process, read at the accepting edge
   ``deck_cmd_start``      in     12               clk_core    First offset within the process
   ``deck_cmd_length``     in     13               clk_core    Words to return, 0 to 8191
   ``deck_out_valid``      out    1                clk_core    Word valid
   ``deck_out_ready``      in     1                clk_core    Word ready
   ``deck_out_data``       out    64               clk_core    Stored word, lane i in bits 4i+3:4i
   ``deck_out_last``       out    1                clk_core    Last word of the command
   ``reg_req``             in     1                clk_reg     Access request
   ``reg_write``           in     1                clk_reg     1 for a write, 0 for a read
   ``reg_addr``            in     8                clk_reg     Word address of a 32-bit register
   ``reg_wdata``           in     32               clk_reg     Write data
   ``reg_ack``             out    1                clk_reg     Access complete, one cycle
   ``reg_rdata``           out    32               clk_reg     Read data, 0 while ``reg_ack`` is 0
   ``scan_en``             in     1                            Scan shift enable
   ``test_mode``           in     1                            Test mode, resets taken from the pins
   ``scan_in``             in     ``SCAN_CHAINS``              Scan chain inputs, one per chain
   ``scan_out``            out    ``SCAN_CHAINS``              Scan chain outputs, one per chain
   ======================  =====  ===============  ==========  ======================================================

LLRs are 6-bit two's complement in [-32, 31]. Stored soft bits are 4-bit two's
complement in [-7, 7]. ``SCAN_CHAINS`` is 27.

LLR ingress
===========

A beat is transferred at a rising ``clk_core`` edge at which ``llrk_valid`` and
``llrk_ready`` are both 1. The source may assert ``llrk_valid`` without
waiting for ``llrk_ready``, and must hold it and the payload until the
transfer. ``llrk_ready`` is 0 when the engine's queue and the skid buffer
cannot take another beat.

A beat with ``llrk_sop`` at 1 starts a transmission. At the edge that accepts
it the port takes ``llrk_process``, ``llrk_rv`` and ``llrk_first``, and reads
the process's base, size and the start offset of the redundancy version from
the register file. These inputs are ignored on the other beats. A write to the
process registers that is acknowledged before that edge applies to the
transmission, and one requested after it does not, even while the beat still
waits in the port. A write in progress at that edge may or may not apply. The
offset of the ``sop`` beat is the start offset of ``llrk_rv`` (0 for version
0). Each later beat takes the next offset, wrapping from size - 1 to 0, and is
combined into word base + offset.

In a first transmission the first size beats after ``sop``, counting the
``sop`` beat, overwrite their words with the rounded LLRs. Later beats of the
same transmission are combined with the stored word like a retransmission. A
first transmission must supply at least size beats, with zero LLRs in the
positions that were not sent. A shorter one leaves words of the previous
transport block in the process, and a later retransmission combines with them.

The combined word is not visible at this port. It is returned by any decoder
command accepted in the same cycle as the beat or later (see Decoder port).

Decoder port
============

A command is transferred at a rising ``clk_core`` edge at which
``deck_cmd_valid`` and ``deck_cmd_ready`` are both 1, with the same rules for
the source as on the LLR port. The port reads the process's base and size at
that edge, and register writes apply to the command as to a ``sop`` beat (see
LLR ingress).

Word i of a command (i = 0 to length - 1) is the stored word at address base +
((start + i) mod size). A length above the size wraps and returns words again.
A command with length 0 is accepted and returns nothing. The words of one
port's commands are returned in command order, and ``deck_out_last`` is 1 with
the last word of each command.

A word is transferred at a rising edge at which ``deck_out_valid`` and
``deck_out_ready`` are both 1. While ``deck_out_valid`` is 1 and the word has
not been transferred, the port holds ``deck_out_data`` and ``deck_out_last``
stable. ``deck_out_last`` is 0 from reset until the first word, and
``deck_out_data`` is undefined until then. The sink may drop ``deck_out_ready``
at any time and for any number of cycles. The port then stops issuing reads once its FIFO has no room for the
words in flight. No word is lost or repeated.

The port may drop ``deck_cmd_ready`` while a command is being read, or accept
one more command while it reads the current one. A source must not rely on
either.

Without contention the first word of a command is valid at the port 6 or 7
cycles after the edge that accepted the command, and at most 8. With
``deck_out_ready`` held at 1 the following words then arrive one per cycle
unless a read waits in a bank. The first word is later when the command waits
for LLR beats under ordering (see Requests that meet).

Register port
=============

All register port pins are sampled and driven on the rising edge of
``clk_reg``. An access runs as follows:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
2. The host holds all four until it samples ``reg_ack`` at 1.
3. ``reg_ack`` is 1 for one cycle per access. In that cycle ``reg_rdata``
   carries the register value of a read. After a write its value is not
   specified, and it is 0 whenever ``reg_ack`` is 0.
4. The host lowers ``reg_req`` for at least one cycle before the next access.
   A request that stays high after its acknowledge is not taken again.

The acknowledge comes several ``clk_reg`` cycles after the request, because the
access crosses into the core domain and back. A ``DEBUG_CMD`` write also waits
for its bank grant. The host must wait for ``reg_ack`` and not time an
access.

Register map
============

The registers are 32 bits wide at an 8-bit word address, and all of them are
in the core domain. Bits not listed read 0. Unlisted addresses read 0, and
writes to them, to read-only registers and to unlisted bits are ignored. A
core reset returns all registers to their reset values. A register-domain reset
leaves them as they are.

.. table:: Register map (p = 0 to 15, b = 0 to ``BANKS`` - 1)

   ==========  ====================  ======  ===========  ====================================================
   Address     Name                  Access  Reset        Bits
   ==========  ====================  ======  ===========  ====================================================
   0x00 + p    ``PROC_BASE[p]``      RW      0            12:0 base word address of process p
   0x10 + p    ``PROC_SIZE[p]``      RW      0            12:0 size in words, 1 to C
   0x20 + p    ``PROC_START1[p]``    RW      0            12:0 start offset of redundancy version 1
   0x30 + p    ``PROC_START23[p]``   RW      0            12:0 start offset of version 2, 28:16 start offset of
                                                          version 3
   0x40 + b    ``CONFLICT[b]``       RO      0            31:0 conflict count of bank b, saturating
   0x50        ``COUNTER_CLEAR``     WO      0            0: writing 1 clears every ``CONFLICT`` counter
   0x51        ``DEBUG_ADDR``        RW      0            12:0 word address of the debug access
   0x52        ``DEBUG_WDATA_LO``    RW      0            31:0 debug write data, word bits 31:0
   0x53        ``DEBUG_WDATA_HI``    RW      0            31:0 debug write data, word bits 63:32
   0x54        ``DEBUG_RDATA_LO``    RO      0            31:0 word bits 31:0 of the last debug read
   0x55        ``DEBUG_RDATA_HI``    RO      0            31:0 word bits 63:32 of the last debug read
   0x56        ``DEBUG_CMD``         WO      0            31:0 command, 1 for a debug read and 2 for a debug
                                                          write. Any other value, upper bits included, does
                                                          nothing
   0x57        ``STATUS``            RO      0x001B0801   0: core out of reset (1), 11:8 ``BANKS``, 21:16
                                                          ``SCAN_CHAINS``
   ==========  ====================  ======  ===========  ====================================================

Write-only registers read 0. ``STATUS`` is given for ``BANKS`` = 8 and
``SCAN_CHAINS`` = 27. Redundancy version 0 always starts at offset 0. A
``PROC_SIZE`` of 0 is illegal, and its outcome is undefined. Every process has
size 0 after a core reset, so the process table must be written before traffic
is offered. A beat or command taken before then is accepted, and the words it
writes or returns are undefined. Such a command returns its length in words,
with ``deck_out_last`` on the last.

``CONFLICT[b]`` counts the ``clk_core`` cycles in which at least one request
stood in bank b and was not granted. A conflict in the cycle of a clear may or
may not be counted.

A debug read is started by writing 1 to ``DEBUG_CMD``. The write is
acknowledged once the bank has granted the read and the word is in
``DEBUG_RDATA_LO`` and ``DEBUG_RDATA_HI``. A debug write is started by writing
2 to ``DEBUG_CMD`` after ``DEBUG_ADDR``, ``DEBUG_WDATA_LO`` and
``DEBUG_WDATA_HI`` have been set. It is acknowledged once the bank has granted
the write. ``DEBUG_ADDR`` must be below the capacity C.

Requests that meet
==================

The bank grants requests to one word in a single order, and a read returns
the value after all read-modify-writes granted before it. The table gives what
this means at the ports wherever requests can meet on one word, bank or
resource. Where the order is free, a check must accept the result of either
order.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both layers combine on one word
     - Each beat is combined exactly once. The order is free, and the stored
       word is the result of applying the two beats in one order or the other.
       This holds for first-transmission beats as well.
   * - One layer returns to a word whose combine is in flight (a process of a
       few words)
     - The later beat is combined onto the result of the earlier one, in
       accept order. One layer alone runs a process of 5 words or more at one
       word per cycle. A process of 1 to 4 words runs at 202 to 821 words per
       1,000 cycles, because each read of a word waits in its bank until the
       write-back of the beat before it on that word has given the pending
       entry its data.
   * - A new ``sop`` while beats of the previous transmission are in flight
     - The new transmission's beats follow the old ones in accept order. A
       first-transmission beat on a word that an older beat is still combining
       overwrites the word after that combine.
   * - Decoder read of a word under combine
     - The word includes every beat accepted on either layer at or before the
       edge that accepted the command. Beats accepted after the command may or
       may not be included.
   * - Debug read of a word under combine
     - The word includes every beat whose combine read was granted before the
       debug read. Debug reads are not held for accepted beats. A debug read
       started after a decoder command has returned the word includes every
       beat accepted before that command.
   * - Debug write of a word under combine
     - The write waits until no combine of that word is in flight, and keeps
       waiting while beats for the word keep arriving. A beat accepted before
       the write whose combine read has not been granted may be combined
       before or after it, and the order is free. The written value stands
       until the next combine of the word, which combines onto it. A
       decoder command accepted after the acknowledge returns the written
       value, or its combination with later beats.
   * - Two decoder ports, or a decoder port and a debug read, on one word
     - Reads do not change the word. Each read follows the rules above.
   * - A bank's pending table is full
     - Write-backs of that bank go ahead of reads and combine reads that need a
       new entry wait. Only the rate is affected, through ``llrk_ready``, and
       the waits are counted in ``CONFLICT``.
   * - Two requesters contend for one bank
     - One access per cycle is granted, with reads ahead of write-backs while
       the pending table has room. Reads take turns among themselves and
       write-backs among themselves, so no read that stays eligible waits
       without bound (*Alanyra-HSB specification*, section Ordering). Each
       requester's words still return in issue order. The waiting cycles are
       counted in ``CONFLICT``.
   * - One port reads one bank in successive cycles
     - Without contention the port reads one word per cycle. A read that waits
       stands in the bank, and its waiting cycles are counted in
       ``CONFLICT``.
   * - A decoder output FIFO is full
     - The port stops issuing reads, ``deck_out_valid`` and the word stay as
       they are, and nothing is lost. Other requesters are not held.
   * - A first transmission shorter than size words
     - Not allowed (see LLR ingress).

Resets
======

No port accepts a transfer while the logic behind it is in reset. Both resets
are asserted asynchronously and released through a synchronizer inside the
block. ``llrk_ready`` and ``deck_cmd_ready`` rise within four ``clk_core``
cycles after ``rst_core_n`` rises. A transfer offered in the first cycle after
a reset ends is held by the source and accepted once the port is ready.
Nothing offered during a reset is lost, because it is not accepted. After
power-up the outputs are undefined until ``rst_core_n`` and ``rst_reg_n`` have
each been low once.

.. list-table:: Reset of one clock domain
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_core_n`` low
     - ``llrk_ready``, ``deck_cmd_ready`` and ``deck_out_valid`` are 0. The
       registers, process table, counters, pending tables, queues and FIFOs are
       cleared. Beats and words in flight are lost, and a command in progress
       ends without ``deck_out_last``. The register port gives no acknowledge,
       except that one registered before the fall may show at the first
       ``clk_reg`` edge after it, and a standing request waits.
   * - ``rst_core_n`` released
     - All stored words are undefined until a new first transmission writes
       them. A standing register request is executed against the reset values
       and acknowledged once. An access caught by the reset may run twice, and
       a repeated access gives the same result.
   * - ``rst_reg_n`` low
     - ``reg_ack`` and ``reg_rdata`` are 0 and no request is taken. The core,
       its registers and the LLR and decoder ports keep running. An access
       already taken by the core completes without an acknowledge. A write may
       or may not take effect, and the host cannot tell which.
   * - ``rst_reg_n`` released
     - The port takes a request once the crossing has returned to idle. The
       first access is acknowledged with its result, not with that of an
       access cut off by the reset.
   * - Both resets low
     - Both rows above apply. After release all stored words are undefined.

Scan and test
=============

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is not
used. In scan shift both are 1, both clocks come from one 25 MHz source, and
the reset pins drive the resets directly. Each ``scan_in`` bit feeds one chain
and each ``scan_out`` bit ends one, with at most 500 flops per chain.

User obligations
================

The outcome is undefined unless the user keeps these rules:

* ``PROC_BASE[p]`` + ``PROC_SIZE[p]`` is at most the capacity C for each
  process in use.
* ``PROC_SIZE[p]`` is at least 1.
* All start offsets, in ``PROC_START1``, ``PROC_START23`` and
  ``deck_cmd_start``, are below the process size.
* The first beat after a core reset on each layer carries ``llrk_sop``.
* A first transmission supplies at least size beats.
* ``DEBUG_ADDR`` is below C when ``DEBUG_CMD`` is written.
* The host holds ``reg_req`` and its payload until ``reg_ack``, then drops
  ``reg_req`` for at least one cycle.
* A valid/ready source holds valid and its payload until the transfer.


Ten-bank derivative
===================

The ten-bank levels ``hsb_b10``, ``hsb_b10_lp`` and ``hsb_b10_s2`` have the same
ports and registers as ``hsb``, with the differences below. Everything not
listed here holds for them as written above, with C = 5,120 words.

.. table:: Ports that differ at ``BANKS`` = 10

   ======================  =====  ===============  ==========  ===================================================
   Port                    Dir    Width            Clock       Function
   ======================  =====  ===============  ==========  ===================================================
   ``deck_cmd_start``      in     13               clk_core    First offset within the process, 0 to 5,119
   ======================  =====  ===============  ==========  ===================================================

``STATUS`` reads 0x00200A01: bits 11:8 read 10 and bits 21:16 read 32. A write of ``PROC_BASE``, ``PROC_START1``,
``PROC_START23`` or ``DEBUG_ADDR`` is acknowledged later than at eight banks,
because the core stores the bank and row of the new address before it
completes the access. The new process entry takes effect for every beat with
``llrk_sop`` at 1 and every decoder command that is accepted after the
acknowledge. A ``sop`` beat or command of the same process that is accepted
between the request and the acknowledge of such a write may use old and new
values together, and the words it writes or returns are undefined. The host
must therefore not write the entry of a process while a ``sop`` beat or
command of it can be accepted. A ``DEBUG_CMD`` uses the ``DEBUG_ADDR`` of the
last acknowledged write.

Without contention the first word of a command is valid at the port 7 or 8
cycles after the edge that accepted the command, one cycle later than at
eight banks.

