Zvolen-HSR specification
========================

The hit shader reordering unit (HSR) sits in the ray-tracing core of each streaming multiprocessor.
It takes up to four hit records per cycle from the intersection units, collects records that share a shader key and a coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a warp descriptor.
It also carries the SM's L1 fill bus from its west edge to its east edge.

The unit is built in ASAP7 for two speed grades at the slow corner (SS, 0.63 V, 100 C): 950 MHz (1,052 ps) and 850 MHz (1,176 ps), one layout for both (section "Speed grades").
It is four bucket-bank partitions (``hsr_bank``, hardened once and placed four times) around a spine (``hsr_spine``, flat in the top level ``hsr_top``).
The ports and registers as seen from outside are given in the interface specification (Zvolen-HSR interface), which is the reference for verification.
This document gives the pipeline, the rules inside the unit and the physical plan.

Terms
-----

- A *record* is one hit: a 32-bit shader key, an 8-bit coherence hint and a 12-bit thread ID.
- A *bucket* holds the records of one key and hint in one bank, in append order, up to 32.
- An *append* is one bucket operation that adds one to four records to a bucket.
- A *drain* is one bucket operation that sends a bucket out as a warp without adding records.
- A *warp* is the descriptor that leaves the unit: the key, up to 32 thread IDs and a lane mask.
- A *page* is one word of a page bank: four thread-ID slots and a 9-bit link.

Spine ingress
-------------

The spine runs on ``clk``.

S0, lane skid buffers
  Each of the four lanes has a two-entry skid buffer.
  ``hit_ready[i]`` is a flop.
  It is high in a cycle exactly when the lane's buffer holds at most one record in that cycle, CONTROL.ENABLE is set, no flush is in progress and the core is out of reset.
  A record is accepted on a rising edge of ``clk`` with ``hit_valid[i]`` and ``hit_ready[i]`` high.

S1, hash and group
  The hash of a record is computed from its key and hint and the HASH_SEED register:

  .. code-block:: none

     v    = key ^ HASH_SEED
     h    = v[7:0] ^ v[15:8] ^ v[23:16] ^ v[31:24] ^ hint
     bank = h[1:0]          (0 nw, 1 ne, 2 sw, 3 se)
     set  = h[7:2]

  The bytes of the key and the hint are XORed together as a record enters S0, and S1 adds the XOR of the four HASH_SEED bytes, so the result equals the formula with the seed in force at S1.

  For each bank, S1 looks at the head record of every lane whose head hashes to that bank.
  A winner lane is chosen by a rotating priority kept per bank: the first such lane at or after the bank's pointer, in the order 0, 1, 2, 3, 0.
  With CONTROL.MERGE set, every head of that bank with the winner's key and hint joins the append, so an append carries one to four records, placed in ascending lane order.
  With MERGE clear, the append carries the winner alone.
  S1 issues the append only if the spine holds a credit for the bank.
  On issue, the records in the append leave their skid buffers and the bank's pointer moves to the lane after the winner.
  A lane only offers its oldest record, so it never overtakes its own older record.
  A head that waits for its bank's credit therefore holds back every later record of its lane, whatever their bank, and those records join no append until it has issued.
  Every bank can take one append in each cycle, so four appends can issue in one cycle.

S2, bank request register
  One request register per bank (``req_valid``, ``req_key``, ``req_hint``, ``req_set``, ``req_count``, ``req_tid``), placed next to that bank's request pins.
  ``req_count`` is the number of records (1 to 4) and ``req_tid`` holds them in slots 0 to 3 (slot 0 in bits 11:0); unused slots are zero.

Credit loop
  The spine keeps a credit counter per bank, 4 after reset.
  It falls by one when S1 issues to the bank and rises by one for every ``req_credit`` pulse from the bank.
  A request loaded into S2 on edge *e* is written into the bank's input queue on *e*+1 and leaves the queue for P0 on *e*+2 at the earliest, when the bank drives ``req_credit`` from a flop.
  The spine counts the credit on *e*+3 and can issue again on *e*+4.
  The loop is four cycles long, so the four-entry queue carries one operation per cycle.

Bank pipeline
-------------

Each bank has an input queue of four entries, a three-stage bucket pipeline P0, P1, P2, a directory of DIR_WAYS ways, a page store, a free-page pool, an age counter per bucket, a scanner and a walker.
The bank performs one bucket operation per cycle.

Directory
  Each way is one ``fakeregfile_64x64`` macro, addressed by the set (64 sets).
  An entry is 64 bits.

  ==========  =====  =========================================
  field       bits   meaning
  ==========  =====  =========================================
  key         63:32  shader key
  hint        31:24  coherence hint
  head        23:15  first page of the bucket
  tail        14:6   last page of the bucket
  count       5:0    records in the bucket, 1 to 31
  ==========  =====  =========================================

  The valid bit and the 8-bit age of each (set, way) are flops, cleared by reset.

Page store
  Eight page banks, each one ``fakeregfile_64x64`` macro, give 512 pages.
  A page number is 9 bits: page bank in bits 8:6, index in bits 5:0.
  A page holds thread-ID slots 0 to 3 in bits 11:0, 23:12, 35:24 and 47:36, and the link to the next page in bits 56:48.
  Bits 63:57 are written as zero.
  Writes use the bit mask, so the slots of a page are written in several appends without a read.

P0, choose
  P0 issues at most one operation per cycle.
  A drain requested by the scanner goes first.
  Otherwise the head of the input queue issues as an append, which pops the entry and sets the ``req_credit`` flop for one cycle.
  P0 issues any operation only while the descriptors held in the walker queue in P0's own cycle, plus the valid operations in P1 and P2 (drains included), number at most 7, so that every operation in flight finds room for its descriptor.
  The descriptor that the walker is reading and one that bypasses the queue are not counted.
  P0 issues an append only while the free-page count, less one for an append in P1, is at least 65.
  The set of the operation addresses the read port of every directory way on the edge that moves the operation into P1.

P1, look up and decide
  The ways return the entries of the set.
  A read in the same cycle as a write to the same word returns the old word, so two older operations can still be missing from what was read: the one in P2, which writes on the next edge, and the one that wrote on the edge of this read.
  Where either of them has the same set, its entry replaces the one read for its way, the most recent first.
  The valid bits and ages are read from the flops in P1's own cycle, so only the operation in P2 can be missing there: where it has the same set, its valid bit and age replace the flops' values for its way.
  A way that the P2 operation allocates reads as age 0.

  An append compares its key and hint with every valid way of the set.

  - On a hit, the records are added to that way's bucket.
  - On a miss with an invalid way, the lowest-numbered invalid way is allocated with count 0.
  - On a miss in a full set, the way with the highest age leaves as a partial warp (the lowest-numbered way among equal ages) and is allocated for the new bucket. The eviction counter counts it.

  With count *c* before the append and *n* records:

  - The tail page has ``c mod 4`` slots in use when *c* is not a multiple of 4; otherwise it is full, or there is none when *c* is 0.
  - A new page is needed when *c* is 0, when ``c mod 4`` is 0, or when ``(c mod 4) + n > 4``. At most one new page is ever needed.
  - The records fill the free slots of the tail page first, then slots from 0 of the new page. When the tail page is linked to a new page, its link field is written in the same write.
  - When ``c + n`` reaches 32, the first ``32 - c`` records complete the bucket, which leaves as a full warp. If records are left over, they start a new bucket of the same key and hint in the same way, in a new page, with age 0. If none are left, the way becomes invalid.

  The new page comes from the prefetch register of a page bank other than the tail page's, choosing the bank with the most free pages and the lowest number among equals.
  To keep this off P1's path, the pool ranks the best and the second-best page bank one cycle ahead, and P1 only picks one of the two.
  If the append ahead has just emptied the second-best bank, P1 takes the lowest-numbered bank that holds a page other than the best; with 65 free pages one always exists. The page bank balance below keeps this case from arising, and the logic stays as a guard.
  The ranking that P1 uses is made from the free counts of the cycle before, which include every take up to two cycles back but not the take of the append just ahead.
  Two new buckets on consecutive edges therefore take their pages from the same page bank.
  A new bucket with no tail takes the page bank with the most free pages.
  The two page writes of an append (tail page and new page) are therefore always to two different page banks.

  A drain carries its set, its way and its kind: timeout, low mark or flush.
  It is checked against the valid bits and ages after the bypass and is dropped if the check fails:

  - a timeout drain needs the way valid, ``cfg_timeout_en`` high and the age at least TIMEOUT.LIMIT;
  - a low-mark or flush drain needs the way valid.

  The key is not compared: the scanner does not know it, and a way whose bucket was restarted by an older operation in flight has age 0 and fails the timeout check.
  A drain that passes sends the bucket out as a partial warp and invalidates the way.

P2, write
  The P2 register holds the directory write (way, set, entry), the page writes, the valid and age updates and at most one walker descriptor (key, head page, count).
  The directory and page macros' write pins are driven straight from the P2 register, and the write happens on the edge that ends P2.
  The valid bits and ages change on that same edge.
  One operation produces at most one descriptor: a full warp, an eviction or a drain.
  Event pulses ``evt_full``, ``evt_timeout`` and ``evt_evict`` are driven from flops one cycle after P2.

Free pages
  The pool is a 512-bit vector with a prefetch register per page bank that holds one free page of that bank.
  A page's bit is cleared when it enters a prefetch register.
  A prefetch register reloads on the edge that takes its page, from the lowest free index of its bank.
  A page freed into a bank whose prefetch register is empty goes straight into the register.
  So the register holds a page whenever its bank has one, and no page is handed out twice.
  A per-bank free count (0 to 64) and a total (0 to 512) count the free pages, those in prefetch registers included.
  A freed page counts from the cycle after the edge that writes it into the warp register (two pages on one edge, as under Walker), and a taken page leaves the count on the edge that moves its append from P1 to P2.
  P0 and the scanner use the count of their own cycle.
  With 65 or more free pages, at least two page banks hold one, so a bank other than the tail page's always has a page for an append that P0 issued.

Page bank balance
  The page choice bounds how far one page bank can lead the others, and the bound keeps every bank from being drawn empty.
  Let bank X rank first at a take, and go back to the last earlier take at which another bank ranked first.
  Just after that take the other seven banks held at least 32 free pages, because X ranked below one of them with at least 65 free in all.
  X's open buckets whose last page lies in X were then at most its pages in use, so X's free pages, less the other banks' free pages, plus those buckets came to at most 64 - 32 = 32.
  From then on a page leaves the other banks only for an append whose tail page lies in X, and that tail page stays in use until its bucket leaves.
  A free can't raise the sum either, since no bucket holds two consecutive pages in one bank.
  The sum therefore never exceeds 34: one more for that earlier take, and one for a bucket that the walker has freed in part.
  So X leads the other seven banks together by at most 34 free pages, and with at least 65 free at a take they hold at least 16, of which the bank ranked second holds at least 3.
  Two appends on consecutive edges can use one ranking and both draw that bank, which still leaves it a page.
  No page bank is drawn empty while appends issue, and P1's choice of the lowest non-empty bank other than the best is never needed.

  After a reset every page bank has 64 free pages and an empty prefetch register, and the ranking starts with bank 0 first and bank 1 second.
  No page is taken or freed before the first append reaches P1, and that append takes its page from bank 0.
  Every bank's gate opens for each append in P1, so every register has loaded by the end of that cycle, and by the bound above none is empty again.
  The gate's term for an empty register is needed only between a reset and the first append, and a register of banks 1 to 7 that loaded one append later would give the same pages.

  The pool checker of the bench asserts these rules in every run, in each bank: every prefetch register holds a page from the second cycle after a reset, the bank ranked second holds at least three free pages at every take, and no bank but bank 0 is drawn up to the first append's cycle in P1.
  It also holds a bank drawn as the alternative to at least four free pages by its ranking, a rule that is argued from searches of the page choice but not proved.

Scanner, timeout, low mark and flush
  The age counters advance together on ``cfg_tick``, a pulse from the spine every 2\ :sup:`TIMEOUT.TICK` cycles, and stop at 255.
  The spine keeps a 15-bit cycle count, which is 0 in the cycle that starts on the first edge with ``rst_n`` high; a TICK write does not restart it.
  Each cycle in which the count's low TICK bits are all ones is a tick decision, and the second cycle after it is a tick cycle, on whose ending edge the ages advance.
  A bucket's age is cleared when its way is allocated, so the timeout counts from the bucket's first record.
  The scanner visits one set per cycle, in order 0 to 63, and wraps.
  In the visited set it picks the lowest-numbered way that is valid and qualifies for a drain:

  - flush, while ``cfg_flush`` is high;
  - low mark, while the free-page count is below 72;
  - timeout, while ``cfg_timeout_en`` is high and the age is at least TIMEOUT.LIMIT.

  The drain takes the kind of the first rule that holds in that order.
  The scanner judges a set one cycle before P0 sees its drain request, and moves to the next set on each edge on which its request register is empty or its request is taken, whether or not a way of the set qualifies; while a request waits for room in P0 the scanner stays on its set and judges it again in every cycle, and it visits the next set in the cycle after the edge that takes the request.
  A request whose way has changed in the meantime is dropped by the check in P1.
  Further ways of the same set are taken on the next pass.
  The scanner leaves reset on set 0.
  A bank's reset copy is three registers from the ``rst_n`` pin, so after a core reset every scanner judges set 0 in the cycle that starts on the third edge with ``rst_n`` high, and set *s* in the cycle that starts *s* edges later.
  From then on it keeps a pace of one set per cycle, and the four scanners stay on the same set, unless a drain request has to wait for room in P0.
  A visit judges the valid bits and ages that the set holds in the cycle of the visit.
  A way's age is 0 in the cycle after the edge that ends P2 of the append that allocates it, which with no contention is the fifth edge after the record was taken, and it grows on every later edge that ends a tick cycle.
  With TIMEOUT.TICK at 0 every cycle is a tick cycle.
  A bucket whose age reaches TIMEOUT.LIMIT on the edge that ends a visit of its set therefore waits a whole pass of 64 cycles.
  A drain judged in cycle *c* reaches P1 on edge *c* + 2 and P2 on edge *c* + 3.
  With the walker idle, a bucket of *p* pages is in the warp register on edge *c* + 4 + *p*, and with nothing else on the warp path its warp is taken on edge *c* + 6 + *p* from a north bank or *c* + 7 + *p* from a south bank.
  The low mark forces buckets out in scan order even with timeouts disabled, so the bank can't deadlock on pages.

Timeout enable
  The bank registers ``cfg_timeout_en`` and ``cfg_timeout_limit`` together on every edge, and the scanner and the P1 check both use the registered pair.
  The spine drives ``cfg_timeout_en`` with TIMEOUT_EN AND (LIMIT != 0), a gate term behind the two registers, and the CONTROL read path still takes TIMEOUT_EN from its register, so timeouts act only while CONTROL.TIMEOUT_EN is 1 and LIMIT is not 0.
  This is the rule that release 2.1 took on by its metal-only ECO 2; from release 3.0 it is in the RTL.
  The interface specification (Zvolen-HSR interface, section Registers) gives the rule as software sees it.
  With a write that takes effect on edge *w*, the banks work it out as follows:

  - A visit or a P1 check in a cycle that starts on edge *w* + 1 or later uses the new setting. A LIMIT change to or from 0 thus lands on the same cycle as a TIMEOUT_EN change.
  - When LIMIT is written to 0, the last bucket to close on timeout passes its P1 check no later than the cycle that starts on edge *w*. A drain judged in the cycle that starts on *w* - 1 or *w* reaches P1 on *w* + 1 or later and is dropped there, so its way stays valid.
  - Ages count on while timeouts are off. After a long time at LIMIT 0 every bucket's age is 255, so after a write of LIMIT 1 each visit drains the lowest valid way of its set, as far as room in P0 allows.
  - A core reset clears the bank's copies to 0 while the bank is in reset, and the spine's registers return to TIMEOUT_EN 1 and LIMIT 64, so ``cfg_timeout_en`` is high again when the bank leaves reset.

Walker
  The walker turns descriptors into warps.
  Its queue holds eight descriptors.
  When the walker is idle and its queue empty, a descriptor from P2 bypasses the queue and its head page is read on the edge that ends P2.
  The walker reads one page per cycle, following the links, and takes ``ceil(count / 4)`` pages.
  Each page's slots are written into the warp register (slots 4k to 4k+3 from the k-th page), and the page is freed in the same cycle.
  Slots at or beyond the count are zero.
  When the last page is written, the warp register shows ``wrp_valid`` with the key and the count.
  A page read whose data can't yet be written (the warp register still holds a warp that is not taken) is held at the macro's output, which keeps its last read word until the next read.
  The bank registers ``wrp_ready``, so it sees a take on the edge after it, and the held page is written on that edge.
  For a warp of more than four records the walker meanwhile reads the second page beside the held first page, and writes and frees both on that edge.
  So a full warp takes 8 reads, the next descriptor starts behind it, and a bank can send one warp every 8 cycles.

Bank status
  ``sts_idle`` is a flop that is high when the input queue, P0 to P2, the walker queue, the walker and the warp register are all empty, no drain request is pending and no way is valid.

Spine egress
------------

Each bank's warp register drives ``wrp_valid``, ``wrp_key``, ``wrp_count`` and ``wrp_tid`` from flops.
The spine takes each bank's warp into a receive register whose ``wrp_ready`` is a flop: high when the receive register is empty after the edge and no warp was taken on that edge.
The bank registers ``wrp_ready`` like every other input, so it still shows a taken warp for one cycle, and the second condition keeps the spine from taking that warp twice.
A bank can therefore hand over one warp every second cycle, four times what its walker produces.
The receive registers of the two south banks are the south pair register, placed bit by bit beside the south banks' warp pins at the channel.
A 2-to-1 choice between them feeds one 448-bit bus up the north half of the spine.
The output arbiter at the spine's north end takes, round robin, the two north receive registers and the south pair, and loads the output register, which drives ``warp_valid``, ``warp_key``, ``warp_tid`` and ``warp_mask``.
The mask is ``(1 << count) - 1`` for counts below 32 and all ones at 32.
The output register loads whenever it is empty or its warp is taken in that cycle.
A warp arriving from a north bank goes straight into the output register when the arbiter grants it and the register can load; the north receive register holds it only while the output can't take it.
This keeps the north banks at edge 14 in the latency table.
The round-robin order is nw, ne, south pair; inside the south pair the two banks alternate the same way.

Latency
  A record that fills a bucket with no contention, counted from the edge that accepts it:

  ===============================================  =============
  stage                                            edge
  ===============================================  =============
  S0 skid register                                 0
  S2 bank request register                         1
  bank input queue                                 2
  P1 (directory read)                              3
  P2 (update)                                      4
  walker reads pages 1 to 8                        5 to 12
  bank warp register                               13
  south pair register (south banks only)           14
  output register                                  15 (north 14)
  handshake with ``warp_ready`` high               16 (north 15)
  ===============================================  =============

  The limit is 18 cycles.
  The margin is spent if the descriptor waits in the walker queue or a register is added on the warp path.

Registers and counters
----------------------

The registers are in the ``clk`` domain and are reset by ``rst_n``.
The AXI4-Lite slave is in ``axi_clk`` and reset by ``axi_rst_n``; its three ready flops take the falling edge of ``axi_clk`` and have no reset of their own.
A write or read crosses between the two clocks by a four-phase level handshake: the AXI side raises a request with the address, data and strobes held in its flops; the core side performs the access once and raises an acknowledge from a flop; the AXI side drops the request and answers on the B or R channel; the core side then drops the acknowledge.
``axi_clk`` is ``clk`` divided by two with rising edges aligned, so these paths are timed as ordinary paths between related clocks and need no synchronizer.
Each ready port is a flop on the falling edge of ``axi_clk``, which is the ``clk`` edge between two ``axi_clk`` edges, and takes its ``axi_clk`` ready flop gated by ``core_ready`` (the registered ``rst_n`` and the pin).
So the AXI side accepts a new transfer only while the acknowledge is low and the core is out of reset, and a ready is low at the first ``axi_clk`` edge after a ``clk`` edge that samples ``rst_n`` low, whether or not that edge is an ``axi_clk`` edge: it falls on that edge when it is a falling edge of ``axi_clk``, and on the next ``clk`` edge otherwise.
Seen at the ``axi_clk`` edges, the readies are those of the ``axi_clk`` flops but for that gating, and a ready changes only on a falling edge of ``axi_clk``.
The register map is in the interface specification.

Counters are 32 bits and wrap.
Events are registered before they are counted, so every counter changes on the second edge after the cycle of its event (the interface specification gives the edges of a record's counts).
Each counter is two 16-bit halves whose carry reaches the upper half one cycle later; a read waits one cycle while a carry is pending, so it always returns a consistent value.
Read data is copied into an ``axi_clk`` register before it drives ``s_axi_rdata``, since a ``clk`` flop would leave the output path only half an AXI cycle.
The ready flops are in that case: a ready launched on a falling edge of ``axi_clk`` has half the ``axi_clk`` period less the AXI output budget to reach its port, 80 ps at 850 MHz and 68 ps at 950 MHz after the setup uncertainty, and half a period of hold against the rising edge before it.
They are SDFLx4 flops at SLVT and hold the ready inverted, so that the flop's inverted output drives the port buffer with no gate between.
They count records accepted, appends issued, appends of more than one record, full warps, timeout warps, evicted warps (full set, low mark and flush) and stall cycles (a cycle in which CONTROL.ENABLE is set, no flush runs and some lane has ``hit_valid`` high while its skid buffer is full).
The stall condition is registered with the other events, so a stall in cycle *c* reaches STALL_CYCLES two edges later, and the interface specification gives the cycles around ENABLE, a flush, a reset and CLEAR.

Flush
  Writing CONTROL.FLUSH starts a flush and sets STATUS.FLUSH_BUSY.

  1. ``hit_ready`` falls on every lane, so no record is accepted.
  2. The records already accepted move on: S0 and S2 empty, and every credit returns, which shows that every bank's input queue is empty.
  3. ``cfg_flush`` rises to every bank on the edge that ends the first cycle of the flush in which S0 and S2 are empty and every credit is back, and each bank's scanner drains every valid bucket.
  4. When every bank reports ``sts_idle`` and the receive registers and the output register are empty, so the last warp has been taken, ``cfg_flush`` falls, FLUSH_BUSY clears and ``hit_ready`` rises again.
     FLUSH_BUSY clears, and ``hit_ready`` rises, on the second edge after the last warp is taken, or on the third when that warp went from a north bank straight into the output register.

  A record accepted before the write that starts the flush leaves in a warp before FLUSH_BUSY clears.

Resets
------

Both resets are synchronous and active low.

``rst_n`` alone
  Resets the spine, the banks and the registers to their reset values.
  Buckets, queued records and warps in flight are lost; the directory and page macros keep stale words, which the cleared valid bits and the full free-page vector make unreachable.
  The spine registers ``rst_n`` once and uses that copy; each bank's ``rst_n`` comes from a second spine register and is registered again in the bank.
  ``hit_ready`` and ``warp_valid`` also fall on the raw ``rst_n``, one edge before the registered copy, and the AXI readies are low at the first ``axi_clk`` edge after the first edge of a reset, so no port takes a transfer after the first edge of a reset, in either ``axi_clk`` phase.
  The AXI side accepts no transfer while the core is in reset; a transfer already handed to the core completes after the reset ends, against the reset values.
  The L1 bus registers have no reset and keep moving.
  Minimum length: 4 cycles of ``clk``, which covers the two register stages to the banks, the bank's own register and one ``axi_clk`` edge.

``axi_rst_n`` alone
  Resets the AXI channel logic: ready, valid and request flops fall, and a response not yet given is lost.
  A write whose request the core has already sampled takes effect.
  After the reset the slave waits for the core to drop its acknowledge before it accepts a transfer.
  The core registers, buckets and traffic are not affected.
  Minimum length: 2 cycles of ``axi_clk``.

Both together
  The unit starts as after power-up and reset. Both minimum lengths apply.

Clocking
--------

- ``clk`` enters on the south edge at the spine and runs up the spine on M7 to the H-tree root at the die centre.
  The H-tree runs on M6 along the channel between the north and south banks and on M7 over the banks to one tap per bank, the bank's ``clk`` pin on M5 at its clock-load centroid.
  Branch buffers stand in the channel, and the taps sit at mirrored positions.
- Taps match within 20 ps at SS and FF; insertion delay to any flop or macro clock pin is at most 595 ps; skew across the unit is at most 100 ps.
- Spine registers hang off the root and are balanced to the banks' latency; ``axi_clk`` follows the same trunk and is balanced to ``clk`` at the registers that cross between them.
- The three AXI ready flops take the falling edge of ``axi_clk`` from a leaf of their own, whose falling edge is set at the tree 95 ps ahead of the mean arrival of the other ``axi_clk`` registers at SS on global routes (62 ps on the extracted layout), since a ready launched there has only half the period less the AXI budget to reach its port, and the tree passes a falling edge about 60 ps more slowly than a rising one at SS.
  Their clock may stand 5% of the ``axi_clk`` period (105 ps at 950 MHz) from that mean; their hold has half a period.
- In the released product the four receive registers' clock gates have leaves of their own, set at the tree 20 ps ahead of the gates' places in the spine's tree, since the banks' warp bits reach those registers with little hold at FF and over 600 ps of setup at SS on both sides.
  In the derivative they keep their places: there the receive registers would hold the earliest clock of the unit, against its deeper banks' latest.
- The leaf of the registers that ``warp_ready`` reaches at the channel stands beside the spine's root and comes before the banks' mean, from which that input's budget counts, so it takes one delay cell when it comes more than a third of a cell early.
  The rest of the spine keeps its own arrivals, since a later spine puts hold cells on the banks' warp bits into it.
- The flops' clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``hsr_clock_gate``, with the test enable on ``scan_en``.
- Both clock pins of every register file are gated, as below.

Register file clocks
  The macro's Liberty charges 1.345 pJ on every rising and falling edge of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` say.
  A clock pin that toggles in every cycle therefore costs 2 x 1.345 pJ x 850 MHz = 2.29 mW, used or not (2.56 mW at 950 MHz).
  ``hsr_sram_64x64`` drives ``rclk`` from ``clk`` through a clock gate enabled by ``ren``, and ``wclk`` through one enabled by ``wen``, so each pin toggles only in the cycles that use its port.
  A bank has 24 macro gates, one for each port of its twelve register files (four directory ways and eight page banks).
  The macro holds ``rdata_out`` until the next enabled read and writes only with ``wen_in`` high, so the gates leave the function unchanged.

  - The macro gates are ``ICGx8DC_ASAP7_75t_R`` behind the wrapper ``hsr_macro_clock_gate``, with SE on ``scan_en`` like every other gate.
    The flop gates' cell can't drive a macro clock pin.
    Into one pin and its wire (about 27 fF) ICGx1 gives about 196 ps of delay and 385 ps of slew at SS, and 237 ps of slew at TT, beyond the macro's 227 ps maximum transition and the sign-off's 60 ps limit on clock slew.
    ICGx8DC gives about 50 ps of delay and 53 ps of slew at SS into the same pin, inside the 60 ps limit up to about 31 fF, so each gate stands beside its macro's pin.
    The layout can't resize a gating cell, so the strong cell is chosen in the RTL, and the layout allows it for this use alone.
  - The four directory ways share ``read_en``, but each way has its own read gate.
    Their ``rclk`` pins span 110 um, about 119 fF with the wire, against the 92 fF that any gating cell of the kit allows.
    One gate for all four would need a buffer level behind it, and its net would add about 20 ps of skew.
  - ``ren`` and ``wen`` must come from registers, or from logic that settles in the low phase of ``clk`` before the gate's rising edge.
    The directory and page write enables come from the P2 register.
    The directory read enable (P0's issue) and the walker's page read enables are logic of the cycle before the read.
    Both enables must be known after reset, so that the four-state check and the gate latches start clean.
  - Each macro gate is placed beside its macro as the last stage of that macro's branch of the bank's clock tree.
    It takes the place of the leaf buffer that drove the pin in release 1.2 (a BUFx12f in its routed bank) and must not add a level, because release 1.2's tree left 15.8 ps of the 595 ps insertion limit.
    The tree balances the flops to the gated pins, and the insertion, skew and tap limits above hold unchanged.
  - The enables meet the gate's clock-gating setup and hold checks at SS and FF in both modes.
    The checks are at the gate's clock pin, which the edge reaches earlier than the macro's pin by the gate's delay.
    The setup check, about 120 ps at SS, is tighter than the macro's own 50 ps check on ``ren_in`` and ``wen_in``, and the gate's hold is looser than the macro's, so the hold repair at the macro pins is unchanged.
  - In shift mode ``scan_en`` opens every gate, so every register file clock pin toggles on each shift edge, as the flops' clocks do.

Test
----

Full scan with SDFH flops at LVT, swapped in after the floorplan and stitched by location after global placement, one clock per chain.
A bank has 8 chains.
The top gives each bank chain and each spine chain its own ``scan_in`` and ``scan_out`` bit: bank *k* (0 nw, 1 ne, 2 sw, 3 se) on bits 8k+7 to 8k, the spine on bits 39 to 32, with the ``axi_clk`` flops on a chain of their own.
Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` as a timed input.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes after the base layers are made.
A group is one run of abutted cells in a row, 6.534 um long and 1.764 um2 in area, of the first threshold voltage:

=========  ===============  =====  =========================
kind       cell             count  inputs tied to
=========  ===============  =====  =========================
tielo      TIELOx1          1
tiehi      TIEHIx1          1
nand2      NAND2x1          1      high
nor2       NOR2x1           1      low
and2       AND2x2           1      high
or2        OR2x2            1      low
inv        INVx2            2      low
buf        BUFx2, BUFx4     2      low
aoi22      AOI22x1          1      low
oai22      OAI22x1          1      low
xor2       XOR2x1           1      low
nand4      NAND4xp75        1      high
flop       SDFHx1           1      low (CLK, D, SI, SE)
=========  ===============  =====  =========================

- Every input is on its own group's ``_low`` or ``_high`` tie net, and every output is open.
  Two neighbouring groups give two NAND4s, two OR2s and two AND2s, so an 8-input OR of eight register bits (a NAND4 of four QNs is the OR of their bits) and an AND2 behind it fit, and a buffer can pad a hold path.
- The flop's clock is tied low, so it is on no clock tree, and it is on no scan chain.
  The scan stitch, the chain counts and the scan shift leave out every ``spare_*`` cell.
- Names give the group's row and column in its level's grid and the kind, for example ``spare_r3_c1_nand2_0``, with the tie nets ``spare_r3_c1_low`` and ``spare_r3_c1_high``.
- The groups are created after global placement, before legalization, and are fixed.
  All but the flops are don't-touch, since a don't-touch flop stops the clock tree builder.
  At the top the builder gave the gated nets trees of 350 to 420 ps with 337 ps of slew whenever the design held a flop that no clock reaches, so the spare flops leave the database for the two tree builds and come back to their places and ties.
- The sign-off's structure check judges constant outputs and unread inputs only at ports, so spares need no allowance there.

=======  ============================================================  ======  =====  ==========
level    grid                                                          groups  cells  area
=======  ============================================================  ======  =====  ==========
bank     spine-side band one column, second band two, 25 um apart;     18      270    31.8 um2
         six rows 25 um apart
top      two columns 15 um apart up the spine, rows 25 um apart;      32      480    56.5 um2
         eight along the channel 25 um apart, three rows above its
         middle
=======  ============================================================  ======  =====  ==========

The middle macro column of a bank has no rows, since its channels carry the wires between the bands, and gets no spares.
The channel's row of groups stands clear of the rows where the H-tree's root and branch buffers are placed.
The spares are about 1% of the bank's cells and 2% of the top's, and raise the bank's routed utilization from 49.7% to 50.2% of its free core (release 2.0 against release 2.1, where the top's own cells changed too).

Speed grades
------------

One layout serves two speed grades: 950 MHz (``clk`` 1.052 ns) and 850 MHz (``clk`` 1.176 ns), with ``axi_clk`` at twice the period in both, a synchronous divide-by-two.
Both grades are timed at the same corners (SS, 0.63 V, 100 C for setup; FF for hold), with 35 ps of setup and 8 ps of hold uncertainty, 5% derates and 10% on the register file's typical-only view.
The layout is built and closed with the fast grade's constraints, and the slow grade is a second timing of the same databases.
The function, ports, pins, register map and cycle behaviour are the same at both grades, and no pipeline stage was added for the fast one, since the bench checks exact cycles.

- The functional SDC of each level takes the period of ``clk`` in ps from the variable ``CLK_PERIOD_PS`` and derives every budget from it as a share of its clock's period (section "Timing budgets").
  The sign-off's configurations of each grade pass the period through the mode's variables, and the flow builds the layout at the fast grade's.
- The shift SDCs keep their absolute budgets at both grades, since the shift clock is 10 ns at both and a share of it would be far looser.
- The scan flops are the LVT twins of the synthesized flops (``SDFHx1_ASAP7_75t_L`` and its sizes).
  With RVT flops their SS clock-to-output and setup took a sixth of the fast grade's period, and the bank failed its global route at 950 MHz.
  The clock gates, clock buffers, taps, ties and spare cells stay RVT.
- A register file at full activity draws 1.5 mW at 850 MHz and 1.68 mW at 950 MHz, which the fast grade's supply grid check counts.
  The bank's Liberty power at the workload stays at most 30 mW at either clock.
- Outline, utilization, layers, IR split, cell ceilings, tap matching, insertion delay, skew, hold cells and SLVT share have the same targets at both grades.

Eight-way derivative
--------------------

The derivative is the same unit with eight directory ways a bank, 16 register files a bank and 64 in the unit, for the SM's larger part.
The way count comes from the define ``HSR_DIR_WAYS``, which the derivative's design descriptions set for the RTL and the bench (``designs/hsr_bank-w8.json``, ``designs/hsr_top-w8.json``); without it the RTL and the bench take four ways, so the released product needs no define.
Nothing else in the RTL changes: module and instance names, ports, pin order and edges, clocks, modes, the register map and the cycle behaviour are the released ones, and throughput stays four records a cycle.
The derivative has one grade, 850 MHz, with the released shares of the period for every functional budget and the absolute shift budgets, the same corners, derates and uncertainties, and the same 1.5 mW a register file for the grid.

- Each directed run of the bench that fills a set fills it to the way count, and every run passes at four and at eight ways.
  The bench prints ``FIGURE directory_ways N``, which each configuration's limits hold.
- The flow builds both products from the same scripts.
  Each product's outline, directory columns, clock pin, clock-tree threshold, repair settings and supply landing are in its own settings file (``flow/products/w4.tcl`` and ``w8.tcl``), and ``make PRODUCT=w8`` builds the derivative in folders of its own.

Sizes
  The first synthesis at eight ways gave 35,601 cells, 6,957 registers, 5,477.7 um2 of scan-inserted cells and 3,745.3 um2 of register files a bank; the spine is the released one, 12,569 cells and 2,297.2 um2.
  The unit holds 39,189.0 um2, which at 52% and 2:3 gives 224.15 x 336.22 um.

=====================  ==========================  ===================
part                   size                        grid
=====================  ==========================  ===================
die                    228.42 x 342.63 um          4,230 sites, 1,269 rows
bank                   99.198 x 168.21 um          1,837 sites, 623 rows
spine column           30.024 um wide              556 sites
channel                6.21 um high                23 rows
=====================  ==========================  ===================

  The bank's height is snapped to 623 rows, so that a bank and the channel are 34 landing pitches of 19 rows (5.13 um), and the width to 1,837 sites to keep 2:3; the die starts at 50.1% utilization.
  The nearer snap, 604 rows at 53.2%, did not route (run record "Eight-way derivative: first synthesis and outline").

Bank floorplan
  - Two directory columns of four ways (R0): the first faces the spine-side strip along the spine edge, the second stands behind it and faces a second strip between the columns, where the compare and bypass of ways 4 to 7 are placed.
    The spine-side band's cells are shared between the two strips (65% and 55% of its width at the planned density, past the halo), and every macro faces logic with its pin edge.
  - Four page banks stand back to back behind the second column (MY), and the other four face the second band from the outer edge (R0).
  - The middle columns' macros are stacked over the top 139.32 um with channels of 9.1 um, as in the four-way bank, and the 28.9 um below them hold rows of the second band.
    Stacked over the full height, with channels of 17 um, the second band filled 70% of its rows and the global route overflowed.
  - The channels' east mouths are held to half density over 8 um during global placement.
  - The clock pin stands at the placement's clock-load centroid, moved to the middle between two landing rows.

Clock
  The insertion delay of 595 ps is split as at most 300 ps inside the bank, from its clock pin to any flop or register file clock pin at SS, and the rest from the unit's ``clk`` pin to the banks' pins.
  Both levels' trees are built of LVT buffers (the H-tree's ``BUFx16f`` cells included); with RVT buffers the first bank tree alone reached 360 ps.
  The tap, skew and insertion limits are the released ones, at SS and FF.
  The kept bank's clock stage reached 304.7 ps at SS on the placement's estimate, 4.7 ps over its share; the top was built on it, since its own part, about 190 ps to the taps, left the unit room (570.0 ps at SS in ``make measure-top``).

Supply
  The landing rows are 5.13 um apart from an offset of 2.6 um, and the north banks stand 174.42 um (34 pitches) above the south banks, so the rows cross the north banks' M5 strap pieces exactly as the south banks'.
  The straps keep the released layers, widths and pitches at both levels.

Power at the workload
  Every operation reads all eight ways, so the derivative's bank follows from the duty table of section "Supply grid" with eight directory reads an operation and 16 register files:

  =========================  ======  ===============================================  =======
  item                       duty    assumption                                       mW
  =========================  ======  ===============================================  =======
  directory reads            8.0     every operation reads all eight ways             18.32
  directory writes           1.0     every operation writes one way                   2.29
  page writes                1.22    as in the four-way bank                          2.79
  page reads                 0.25    as in the four-way bank                          0.57
  register file leakage              16 x 0.129 mW                                    2.06
  logic and clock tree               the four-way bank's 5.7 mW, times 35,601 over    8.96
                                     22,657 cells
  bank, Liberty power                                                                 35.0
  supply grid addition               16 x 1.5 mW                                      24.0
  bank, total power                                                                   59.0
  =========================  ======  ===============================================  =======

  The derivative's limits hold the bank's Liberty power to at most 40 mW; the released bank keeps its 30 mW.
  Both figures are estimates, because the register file has a typical Liberty view only.

Timing budgets
--------------

External budgets are delays from the mean clock arrival at the unit's registers, each a share of its clock's period, so that one SDC serves both grades.
The shares of the interfaces are the requirements'; those of the resets, the scan ports and the bank's ports are the project's own.

========================  =========  ==============  ==============  ==============
interface                 clock      share           850 MHz (ps)    950 MHz (ps)
========================  =========  ==============  ==============  ==============
hit records (in, out)     clk        40%             470.4           420.8
warps (in, out)           clk        54.5%           640.9           573.3
L1 fill bus in            clk        50.2%           590.4           528.1
L1 fill bus out           clk        40%             470.4           420.8
AXI4-Lite (in, out)       axi_clk    45.1%           1,060.8         948.9
``rst_n``                 clk        50.2%           590.4           528.1
``axi_rst_n``             axi_clk    45.1%           1,060.8         948.9
scan ports, functional    clk        40%             470.4           420.8
scan chain 39, funct.     axi_clk    45.1%           1,060.8         948.9
bank ports (in, out)      clk        50%             588.0           526.0
scan (shift)              both       absolute        4,000           4,000
========================  =========  ==============  ==============  ==============

At 850 MHz every share gives at least the absolute budget of release 2.2 (470, 640, 590, 470, 1,060 and 588 ps).
The three AXI readies come from flops on the falling edge of ``axi_clk`` (section "Registers and counters") and have the AXI budget like the other AXI outputs, so a ready launched on a falling edge has half the period less the budget, and half a period of hold.
Every bank port is registered on both sides, so each bank port gets half the period against ``clk``.
The spine side of each boundary then has that half less its register's clock-to-output and the wire, which the placement of S2 beside the request pins and of the receive registers beside the warp pins keeps short.
In the shift mode the functional ports keep release 2.2's absolute budgets (the bank's 588 ps, the top's 470, 640, 590 and 1,060 ps) at both grades.

Scan inputs in the functional mode
  A scan input reaches only the SI pin of its chain's first scan flop, and a scan flop takes SI only while ``scan_en`` is 1.
  The functional mode holds ``scan_en`` at 0 by case analysis, but the scan flop's Liberty has an unconditioned SI setup arc beside its conditioned ones, so the path would still be timed, across the top and into a bank's chain.
  Both functional SDCs therefore leave the setup of paths from ``scan_in`` untimed (``set_false_path -setup -from``); their hold stays timed, and the shift mode times both.
  The proof is the equivalence of each level's routed netlist with the RTL with ``scan_en`` held at 0 (``make equivalence-routed``): the RTL reads no scan input, so no register's next state depends on one (design review, R-39).

Sizes and floorplan
-------------------

Area estimate before synthesis (to be replaced by the synthesized figures in the run records):

=======  =============  ==========  ==============  ==========
part     cells          cell area   macros          total
=======  =============  ==========  ==============  ==========
bank     24,000         3,200 um2   12 x 234 um2    6,000 um2
spine    14,000         2,000 um2                   2,000 um2
unit     110,000                    48              26,000 um2
=======  =============  ==========  ==============  ==========

At 52% utilization the estimate gave about 50,000 um2, 182 x 274 um at 2:3, and the first floorplan used banks of 76.032 x 133.92 um.
The outline fixed at RTL freeze is computed from the scan-inserted cell area, since SDFHx1 is 0.073 um2 larger than DFFHQNx1.
The four scan-inserted banks and the spine hold 16,224.6 um2 of cells and 11,236.0 um2 of macros, 27,460.6 um2 in all, which at 52% needs 52,809 um2.

=====================  ==========================  ===================
part                   size                        grid
=====================  ==========================  ===================
die                    187.596 x 281.61 um         3,474 sites, 1,043 rows
bank                   78.786 x 137.7 um           1,459 sites, 510 rows
spine column           30.024 um wide              556 sites
channel                6.21 um high                23 rows
=====================  ==========================  ===================

The die is 52,829 um2, width over height 0.6662, and starts at 51.98% utilization.
Every dimension is snapped to the 0.27 um row and the 0.054 um site.

The spine's width is set by its vertical wiring.
At the widest cut, just north of the channel, one 448-bit warp bus from the south pair, two request groups of 98 bits to the north banks and about 60 control wires cross, about 700 signals, against about 1,100 tracks on M5 and M7 in 30 um.

Bank interior, in its own frame with the spine to the west:

- the logic next to the spine edge: input queue, compare and bypass, update, warp register;
- a column of the DIR_WAYS directory ways (R0, pins facing the spine-side logic), with four page banks back to back behind them (MY);
- a second logic band for the prefetch registers, the free-page vector, the walker and the age counters;
- the other four page banks flush with the outer edge (R0, pins facing that band).

Every macro faces logic with its pin edge, and wires between the bands pass through the gaps between stacked macros.
More than four directory ways need a second directory column.

Layers: banks route on M1 to M5; the top routes on M1 to M7, with M6 and M7 crossing the banks; M8 and M9 carry power only.
The L1 bus crosses on M6 at the height of its pins, clear of the H-tree's M6 in the channel.

Supply grid
-----------

The unit is fed at the SM's bump sites, one every 40 um both ways for each rail, with the rails staggered.
Each site is a 16 um pad that joins the M9 straps of its net under it.
The static drop limit of 3% a rail is shared as 2.5% from the bumps to the banks' M5 supply pins and 0.5% from those pins to a bank's cells.
Each bank instance counts at the top with its own run's total power.
With gated clocks a register file no longer draws its full-activity power at the workload, and its Liberty power there follows its port duties, about 3.0 mW for a directory way and 0.5 mW for a page bank.
For the supply grid each register file is therefore counted at its Liberty power at the workload plus the 1.5 mW a macro at full activity that the requirements count (the sign-off's ``power.macro_mw``), so that no macro counts at less than the requirements' figure.

We derive the expected power at the workload from the port duties.
A port enabled in every cycle costs 2.29 mW (see Clocking), and the workload gives each bank one bucket operation a cycle, since its four records a cycle spread over the four banks.
A row's duty is its enabled port cycles per cycle, summed over the bank's ports of that kind.

=========================  ======  ===============================================  =======
item                       duty    assumption                                       mW
=========================  ======  ===============================================  =======
directory reads            4.0     every operation reads all four ways              9.15
directory writes           1.0     every operation writes one way                   2.29
page writes                1.22    one page an append, and the tail page's link     2.79
                                   when an append opens a page (39 writes for a
                                   bucket of 32 records)
page reads                 0.25    8 page reads for each warp of 32 records         0.57
register file leakage              12 x 0.129 mW                                    1.55
logic and clock tree               the rest of release 1.2's bank, 62.16 mW less    5.7
                                   54.88 mW of free-running pins and the leakage
bank, Liberty power                                                                 22.0
supply grid addition               12 x 1.5 mW                                      18.0
bank, total power                                                                   40.0
=========================  ======  ===============================================  =======

The top level outside the banks draws about 7.1 mW as in release 1.2 (255.7 mW less four banks of 62.16 mW), and the unit's figures below include it.

The two figures are kept apart:

- *Liberty power* is the sum of internal, switching and leakage power (the run's ``liberty_power_mw``).
  The bank's goal is at most 30 mW at the workload, and the expected figure is about 22.0 mW a bank and about 95 mW for the unit.
- *Total power* is the Liberty power plus the 1.5 mW a register file, about 18 mW a bank.
  The supply grid and the top's count of each bank use it, about 40.0 mW a bank (57 mA at 0.7 V) and about 167 mW for the unit, or 3.1 W/mm2.

Both are estimates, because the register file has a typical Liberty view only.

The grid's straps are these:

=====  ======================================  ====================================
layer  straps (width, spacing, pitch)          where
=====  ======================================  ====================================
M1-M2  18 nm rails on every row                every row, joined by V1 arrays
M5     0.12, 0.072, 5.4 um, and one pair over  bank; these carry the bank's pins
       each macro column
M5     0.216, 0.072, 5.4 um                    spine and channel
M6     0.288, 0.096, 5.33 um                   whole die; the landing rows
M7     0.544, 0.544, 10.8 um                   whole die
M8     2.0, 2.0, 8 um                          whole die
M9     2.0, 2.0, 8 um                          whole die; the supply pins
=====  ======================================  ====================================

.. image:: pictures/hsr_top_supply.png
   :alt: The supply straps of the routed top on M5 to M9 with the vias between them, over the outlines of the four banks

The picture shows the supply nets of the routed top alone (``make picture-top-supply``): the M8 and M9 straps over the whole die, the M7 straps, the M6 landing rows across the banks and the M5 straps of the spine.

The grid was sized for release 1.2's 89 mA a bank, with free-running register file clocks, and the currents below are that load.
The grid is kept as it was, and every drop below scales down with the gated bank's 57 mA.
We chose the structure from where the current enters each level:

- The top's sign-off draws a hardened block's current at the point of each of its pin shapes nearest the block's centre.
  With the bank's full-height straps as pins, the whole 89 mA of a bank entered on its centre line, about 6 mA a strap, and a 0.12 um M5 strap (3.9 ohm/um) drops 23 mV a micrometre at that current; the top read 23.9%.
- A bank's supply pins are therefore the pieces of its M5 straps under the top's M6 rows, one 0.288 um pin a crossing, 468 a rail.
  The top then spreads a bank's load over every crossing, about 0.2 mA each, and the crossing's two V5 cuts (11.8 ohm each) drop about 1 mV.
  The bank's own check is fed at the same pins, so it judges the bank from the points where the top really feeds it.
- The north banks stand 143.91 um above the south banks, which is 27 pitches of 5.33 um, so one regular M6 grid lands on all four.
  The rows keep 0.4 um off the band of the bank's clock pin, and the first row of either net stands at most 2.6 um from a bank edge.
- A bump's current spreads out through M9 and M8.
  At 2.0 um on an 8 um pitch each net has a quarter of each layer, about 1.6 ohm/sq in the strap's direction (0.401 ohm/sq over 0.25).
  A bump over a bank carries about 13 mA (89 mA over about seven sites of its rail), and out to half the bump pitch the spreading drop is about 13 mA x 1.6 ohm/sq / (2 pi) x ln(20 um / 8 um) = 3 mV.
  2.0 um is the widest strap that M8 allows, and M9 keeps the same width so that both nets of a pair fit in 4 um.
- M7 at 10.8 um takes each M6 row's current to the M8 straps, 20% of M7's tracks; M6 at 5.33 um takes 14% of M6's tracks.
  The L1 bus on M6 and the warp return on M7 keep the rest.
- In the spine, M5 at half the bank's pitch and twice its width brings the port buffers' rows within 3.8 um of a strap.

The sign-off figures of each level are kept in the run records.
