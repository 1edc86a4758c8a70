Zvolen-HSR interface
====================

This is what ``hsr_top`` shows at its ports and registers.
A testbench that drives the ports and reads the registers as written here, and checks the outcomes given here, verifies the unit.
Where two requests can meet on one bucket, set, page bank, register or the output, the outcome is given, or the order is stated to be free.

Ports
-----

All ports except the L1 bus are timed against the clock named in the table.
Every transfer happens on a rising edge of its clock with valid and ready both high.

================  =====  =====  =========  ==================================================
port              dir    bits   clock      meaning
================  =====  =====  =========  ==================================================
clk               in     1                 core clock, 1,052 ps (950 MHz) or 1,176 ps (850 MHz)
axi_clk           in     1                 ``clk`` divided by two, rising edges aligned
rst_n             in     1      clk        core reset, synchronous, active low
axi_rst_n         in     1      axi_clk    AXI4-Lite reset, synchronous, active low
hit_valid         in     4      clk        lane i offers a record
hit_ready         out    4      clk        lane i can take a record (from a flop)
hit_key           in     128    clk        lane i's key in bits 32i+31 to 32i
hit_hint          in     32     clk        lane i's hint in bits 8i+7 to 8i
hit_tid           in     48     clk        lane i's thread ID in bits 12i+11 to 12i
warp_valid        out    1      clk        a warp is offered
warp_ready        in     1      clk        the scheduler takes the warp
warp_key          out    32     clk        shader key of the warp
warp_tid          out    384    clk        thread ID of lane j in bits 12j+11 to 12j
warp_mask         out    32     clk        lane mask, ``(1 << count) - 1``
l1_in_data        in     256    clk        L1 fill bus in, west edge
l1_in_tag         in     31     clk
l1_in_valid       in     1      clk
l1_out_data       out    256    clk        L1 fill bus out, east edge
l1_out_tag        out    31     clk
l1_out_valid      out    1      clk
s_axi_*           both          axi_clk    AXI4-Lite slave, 8-bit address, 32-bit data, with
                                           ``wstrb`` and without ``prot``
scan_en           in     1                 scan shift enable, 0 in functional mode
scan_in           in     40                scan chain inputs
scan_out          out    40                scan chain outputs
================  =====  =====  =========  ==================================================

Hit records
-----------

Each lane is an independent valid/ready channel.
``hit_ready[i]`` is driven from a flop and never depends on ``hit_valid`` in the same cycle.
An offer may change or be withdrawn before it is taken.
The record on the lane at the accepting edge is taken, and a lane's records keep the order in which they are taken.
The unit can take a record on every lane in every cycle, four records per cycle, as long as the keys spread across the four banks (see the hash below) and warps are taken.

``hit_ready[i]`` is high in a cycle exactly when lane i's two-entry input buffer holds at most one record in that cycle, CONTROL.ENABLE is set, no flush is in progress and the core is out of reset.

The bank and set of a record are

.. code-block:: none

   v    = key ^ HASH_SEED
   h    = v[7:0] ^ v[15:8] ^ v[23:16] ^ v[31:24] ^ hint
   bank = h[1:0]          (one append per bank per cycle)
   set  = h[7:2]          (DIR_WAYS buckets per set and bank, 4 in this design)

Warps
-----

A bucket is the set of records with one key and hint, collected in one bank.
It leaves as one warp:

- full, when its 32nd record is appended;
- on timeout, when CONTROL.TIMEOUT_EN is set and its age reaches TIMEOUT.LIMIT ticks, counted from its first record (see Timeouts and LIMIT 0 for a LIMIT of 0);
- evicted, when a record of a new bucket finds all ways of its set in use (the bucket with the highest age leaves), or when fewer than 72 of the bank's 512 pages are free (buckets leave in set order);
- on a flush.

A warp carries the key of its bucket, its thread IDs in ``warp_tid`` from lane 0 in append order, and ``warp_mask`` with one bit for each lane in use.
Lanes beyond the count are zero in ``warp_tid``.
The hint is not sent, but every thread ID in a warp came from records with the same key and hint.

Every accepted record's thread ID leaves in exactly one warp, with the key of its record, unless a core reset comes first.
Append order follows these rules:

- records of one lane keep their acceptance order;
- records of different lanes that join one append (same key and hint, same cycle at S1, CONTROL.MERGE set) are in ascending lane order;
- a lane offers only its oldest record for grouping, so a record whose bank can't yet take an append holds back the later records of its lane, which then join no append until it has left;
- otherwise the order between lanes for one bucket follows the rotating lane priority and is free as far as the interface is concerned.

The edge on which a timed-out bucket leaves is fixed by the scanner's pace after a core reset, as the specification gives it for a bucket alone in its bank.

A warp is offered on ``warp_valid`` and held, with its data unchanged, until ``warp_ready`` is high on a rising edge.
At most one warp leaves per cycle.
The order of warps from different banks is free; warps of one bank leave in the order their buckets were closed.
Records beyond 32 in one append start a new bucket of the same key and hint.

Latency: with no other traffic and ``warp_ready`` high, the warp of the record that fills a bucket is taken on the 15th edge after the edge that accepted that record (banks nw and ne) or on the 16th (banks sw and se), within the limit of 18.

When bank pages or the walker's queue run short, the unit holds ``hit_ready`` low rather than lose a record.
The cycles in which ``hit_ready`` is low for that reason are free.
While ``warp_ready`` is low, records are still accepted until the buckets, pages and queues are full.

L1 fill bus
-----------

``l1_out_*`` equals ``l1_in_*`` two ``clk`` edges earlier, every cycle, with no handshake.
The two register stages have no reset and no enable and keep moving during either reset.

Registers
---------

Byte addresses; address bits 1:0 are ignored.
Bytes of a writable register are written where ``s_axi_wstrb`` is set.
Writes to read-only registers are ignored with an OKAY response.
An address not in the table answers SLVERR (``2'b10``), and a read there returns zero.

=======  =============  ====  ========  ====================================================
addr     name           acc   reset     fields
=======  =============  ====  ========  ====================================================
0x00     CONTROL        RW    0x7       0 ENABLE, 1 TIMEOUT_EN, 2 MERGE, 3 FLUSH, 4 CLEAR
0x04     STATUS         RO    0x1       0 IDLE, 1 FLUSH_BUSY
0x08     HASH_SEED      RW    0         31:0 seed
0x0C     TIMEOUT        RW    0x440     7:0 LIMIT (ticks), 11:8 TICK (a tick every 2^TICK cycles)
0x10     RECORDS        RO    0         records accepted
0x14     APPENDS        RO    0         appends issued to the banks
0x18     MERGES         RO    0         appends of more than one record
0x1C     FULL_WARPS     RO    0         warps of 32
0x20     TIMEOUT_WARPS  RO    0         warps sent on timeout
0x24     EVICT_WARPS    RO    0         warps sent for a full set, the page low mark or a flush
0x28     STALL_CYCLES   RO    0         cycles in which a lane is held off by a full input buffer
=======  =============  ====  ========  ====================================================

- CONTROL.FLUSH: writing 1 starts a flush unless one is running; it reads as STATUS.FLUSH_BUSY.
- CONTROL.CLEAR: writing 1 sets every counter to zero; it reads as 0. Events in the cycle before the clear takes effect are lost.
- Unused bits read as zero.
- Counters are 32 bits and wrap. Every counter changes on the second edge after the cycle of its event. For a record accepted on edge 0 that fills a bucket with no contention, RECORDS changes on edge 1, APPENDS and MERGES on edge 3 and FULL_WARPS on edge 7.
- A warp counts once, on the third edge after the operation that closes its bucket enters P2.
- STATUS.IDLE is registered. It is 1 while no record and no warp is held anywhere in the unit, falls on the edge after a record is accepted and rises on the first or second edge after the last warp is taken.
- HASH_SEED and TIMEOUT act on records and buckets from the next cycle. Change HASH_SEED only while STATUS.IDLE is 1, or one key can have buckets under two hashes (both are still delivered).
- A bucket's age advances on every tick and stops at 255, whether timeouts are on or off.

Stall cycles
  STALL_CYCLES counts back-pressure from the unit.
  A cycle counts when, during it, CONTROL.ENABLE is 1, STATUS.FLUSH_BUSY is 0 and at least one lane has ``hit_valid`` high while its two-entry input buffer is full.
  Such a lane has ``hit_ready`` low, whatever filled the buffer (buckets, pages, queues or ``warp_ready`` held low).
  A cycle counts once, however many lanes are held off in it.
  ``hit_ready`` low for any other reason is not counted: while ENABLE is clear, while a flush runs, and after a reset until the buffers have filled again.

  The counted condition is judged per ``clk`` cycle, with the values that the registers hold during that cycle.
  A CONTROL write takes effect on one ``clk`` edge, and ``hit_ready`` on a lane whose buffer is not full shows that edge when the write clears ENABLE or starts a flush.

  ====================================  ============================================================================
  event                                 cycles counted
  ====================================  ============================================================================
  ENABLE cleared                        the cycle that ends on the write's edge still counts; none from the next one
  ENABLE set again                      from the first cycle after the write's edge, if a full lane still has
                                        ``hit_valid`` high
  flush                                 the cycle that ends on the write's edge still counts; the first cycle with
                                        FLUSH_BUSY 1 and every cycle to the last with FLUSH_BUSY 1 do not
  a stall that a flush interrupts       counted up to the write's edge, and not after it
  ``rst_n``                             no cycle during the reset, nor the first cycle after it; every buffer is
                                        empty after a reset, so a lane counts only once it has taken two records
  CLEAR in the same cycle as a stall    the stall in the cycle that ends on the clear's edge counts, so
                                        STALL_CYCLES then reads 1; a stall in the cycle before it is lost
  ====================================  ============================================================================

  Release 1.1 and earlier counted every cycle with a lane's ``hit_valid`` high and its ``hit_ready`` low.

Flush
  Writing CONTROL.FLUSH = 1 stops the unit taking records (``hit_ready`` low), moves every accepted record into its bucket, sends every bucket as a warp and waits until the last warp has been taken on ``warp_ready``.
  Then FLUSH_BUSY clears and ``hit_ready`` rises.
  So every record accepted before the write's response leaves before FLUSH_BUSY reads 0.
  A flush needs ``warp_ready``; while it is held low, FLUSH_BUSY stays 1.

Timeouts and LIMIT 0
  Timeouts act only while CONTROL.TIMEOUT_EN is 1 and LIMIT is not 0, so software can write 0 to mean no timeout.
  This is the rule that release 2.1 delivered by its ECO 2 top; from release 3.0 the RTL has it.
  Before release 2.1's ECO, timeouts acted while CONTROL.TIMEOUT_EN was 1, and with LIMIT 0 a bucket timed out as soon as the scanner reached it.

  - CONTROL.TIMEOUT_EN reads back as written, also while LIMIT is 0.
  - While timeouts are off, a bucket leaves only when it fills to 32 records, for a full set, below the page low mark or on a flush, and TIMEOUT_WARPS does not change.
  - Ages keep counting while timeouts are off. When LIMIT is written away from 0, every bucket whose age has reached the new LIMIT times out at the first scanner visit of its set from the next cycle on.
  - When LIMIT is written to 0, timeouts stop from the next cycle, both for the scanner's visits and for drains that the scanner requested before the write. A bucket that closed on timeout before then still leaves as a timeout warp. Every other bucket stays until one of the other causes sends it out.
  - A change of LIMIT to or from 0 acts on the same cycle as a CONTROL write that clears or sets TIMEOUT_EN, which is the timing of any TIMEOUT write.
  - A core reset returns CONTROL to 0x7 and TIMEOUT to 0x440, so timeouts are on again after it whatever LIMIT held before. A write that the reset overlaps completes against the reset values, as given under Resets.

AXI4-Lite
---------

The slave takes one write and one read at a time.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` come from flops; AW and W can come in either order or together.
The core performs a write on the ``clk`` edge after the ``axi_clk`` edge that takes the later of AW and W, and ``s_axi_bvalid`` rises on the next ``axi_clk`` edge.
A read takes its value on the ``clk`` edge after the ``axi_clk`` edge that takes AR, or later while a write on that edge or a pending counter carry holds it, and ``s_axi_rvalid`` rises on the first ``axi_clk`` edge after that.
During a core reset both wait for its end.
A read and a write that reach the core in the same cycle are done write first, so such a read returns the written value.
There is one outstanding transfer per direction; ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until taken.

Resets
------

======================  ================================================================  ================
reset                   effect                                                            minimum length
======================  ================================================================  ================
``rst_n`` alone         Core, buckets, counters and registers return to reset values.     4 ``clk`` cycles
                        Records held and warps not yet taken are lost.
                        ``hit_ready`` and ``warp_valid`` are low during it.
                        The AXI slave takes no new transfer during it; one already
                        handed to the core completes after it, against reset values.
                        The L1 bus keeps moving.
``axi_rst_n`` alone     AXI channel ready, valid and pending responses clear.             2 ``axi_clk``
                        A write whose AW and W were both taken before the reset takes     cycles
                        effect, and its response is lost. Registers and traffic are
                        unaffected. The slave takes a new transfer once the core side
                        has finished the old one.
both                    As power-up. Both minimum lengths apply.
======================  ================================================================  ================

After ``rst_n`` rises, ``hit_ready`` is high from the first or second cycle, and the first record offered is taken.
After either reset ends, an AXI transfer offered in the first cycle is taken once the slave's ready rises and completes normally.
No port takes a transfer while the logic behind it is in reset.

Scan
----

``scan_en`` high shifts every chain by one bit on each rising edge of its clock (``clk`` or ``axi_clk``).
Chains 0 to 31 are the banks' (bank k on bits 8k+7 to 8k, k = 0 nw, 1 ne, 2 sw, 3 se); chains 32 to 39 are the spine's, chain 39 on ``axi_clk``.
The chains invert, because the scan flop has only an inverted output.
``scan_en`` is 0 in functional mode.
