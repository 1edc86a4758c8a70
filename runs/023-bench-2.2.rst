Bench of release 2.2: the merge window, a seed regression and the bank's survivors
==================================================================================

Release 2.1 went out with a known fault in its bench: seeds of ``reset_both`` beyond the bench's own failed on a correct RTL.
Release 2.2 puts the bench right before it is held fixed for the next layout release, runs every bench run over wide seed ranges, and takes up the bank's four surviving mutants.
Nothing under ``rtl/``, ``constraints/`` or ``flow/`` changed.
The figures are from the dev build of the commits named; the closing run record gives the clean run's.

The merge window after both resets
----------------------------------

Built as the sign-off builds its bench (Verilator), ``+test=reset_both`` failed at seeds 21 and 84 with release 2.1's reference model:

.. code-block:: none

   BENCH FAIL test=reset_both seed=21: 6 errors, first: after both resets: APPENDS 6, expected 3 to 5
   BENCH FAIL test=reset_both seed=84: 6 errors, first: after both resets: APPENDS 5, expected 2 to 4

After both resets the bench's lanes still hold queued records, which they offer at once, so a bank runs out of its four credits within the loop's four cycles and its records wait at their lanes' heads.
In the failing cycle two records of one key and hint reach the heads of two lanes while one of those lanes still holds, ahead of them, a record for another bank that waits for a credit.
S1 offers only a lane's oldest record, so the two can't merge, and the RTL issues them as two appends.
The model judged exactness from the records of that cycle alone, counted on one merged append and so expected one append fewer.
The fix (2536447) keeps, for each lane, the banks that it has fed since every accepted record last passed S1, and predicts no exact merge in a bank for a lane that has fed another.
S1 in the specification and the append order rules of the interface specification now say that a waiting head holds back the later records of its lane.

The sign-off takes twelve runs at most and the bench has twelve, so the two seeds run inside ``reset_both``'s own run, ``+test=reset_both +seed=12 +seeds=21,84``.
Each further seed starts again as a run of that seed does at time 0: the agents are stopped and started again, since each process draws from a stream seeded when it starts, the stream is seeded, the thread IDs are shuffled, the model is new, and both resets are applied with the clocks in their phase of time 0.
Every pass prints its own summary, and those of seeds 21 and 84 equal the summaries of the runs of those seeds alone, so the passes draw the same stimulus:

.. code-block:: none

   seed 12: records 2271, warps 92 (partial 73, checked exactly 0, full ones in closing order 0), cycles 1879
   seed 21: records 2610, warps 125 (partial 99, checked exactly 1, full ones in closing order 0), cycles 4099
   seed 84: records 2521, warps 135 (partial 108, checked exactly 0, full ones in closing order 0), cycles 6197

==========================================  ======================  ======================
run                                         release 2.1's model     model of 2536447
==========================================  ======================  ======================
``reset_both`` seed 21 alone                FAIL, APPENDS 6         PASS, same summary
``reset_both`` seed 84 alone                FAIL, APPENDS 5         PASS, same summary
``reset_both +seed=12 +seeds=21,84``        FAIL, 12 errors         PASS
==========================================  ======================  ======================

The simulator's own build draws another random stream from a seed.
There ``reset_both`` at seed 21 passes with release 2.1's model, so its seed 21 is another test, and the seed regression builds the bench in Verilator as the sign-off does (``tools/README.rst``).
ECO 2's bench patch was made again against the new bench; it changes exactly what it changed before.
The sign-off's design and bench checks passed at ``hsr_bank``, ``hsr_top`` and ``hsr_top-eco2`` with the new bench.

The seed regression
-------------------

``make bench-seeds`` builds the bench twice, on the release RTL and on ECO 2's patched RTL and bench, with the pool checker below bound to every bank.
It runs every one of the bench's twelve runs, each with its ``+then`` test, over seeds 1 to 500 for the three reset runs and 1 to 200 for the other nine, 14 at a time, and writes one line per run.
A seed passes on BENCH PASS with no failure, error or assertion, within 300 s, and with the pool checker's four reports printed.
Each build takes about 2 minutes at -O0 (at -O1 one generated file took over 10 minutes alone).

On 2bb2f6e, with the checker bound, it took 18 min 16 s:

.. code-block:: none

   release RTL: test=reset_both,seed=N: seeds 1 to 500: 500 passed, 0 failed
   bench-seeds: release RTL: 3300 of 3300 runs passed: PASS
   ECO 2 RTL: test=evict,seed=N,then=limit_zero: seeds 1 to 200: 200 passed, 0 failed
   bench-seeds: ECO 2 RTL: 3300 of 3300 runs passed: PASS

Every line of both RTLs reads 0 failed.
Before the checker was bound, the same ranges had passed 3,300 of 3,300 on each RTL, and a pass over seeds 201 to 500 of every run, on the release RTL, 3,600 of 3,600.
The regression found no disagreement beyond R-33, so no RTL fault stands in ``signoff/pending``.

Its self-test (``make bench-seeds-selftest``) builds the bench with release 2.1's model (``tests/cases/merge_window_narrow.patch``) and runs ``reset_both`` at seed 21:

.. code-block:: none

   release 2.1 model: test=reset_both,seed=N: seeds 21 to 21: 0 passed, 1 failed (21)
   bench-seeds: release 2.1 model: 0 of 1 runs passed: FAIL

The bank's surviving mutants
----------------------------

The sign-off's mutants at the bank (``signoff run signoff/hsr_bank.toml --only design,bench,mutants``) leave four survivors, all in the free-page pool, and the bars are met (27 of 30, 19 of 20):

.. code-block:: none

   18,all,survived,,rtl/hsr_bank_pool.sv:182: u_pool.beaten_by[26] stuck at 0
   20,all,survived,,"rtl/hsr_bank_pool.sv:129: u_pool.g_bank[1].vector_q[61] inverted (Yosys's $dff, pin Q, bit 61 of 64)"
   30,all,survived,,"rtl/hsr_bank_pool.sv:49: bit 4 of '~(8'd1 << best_q)' inverted in 'prefetch_valid & ~(8'd1 << best_q)', ..."
   105,control,survived,,"rtl/hsr_bank_pool.sv:124: '!prefetch_valid_q' inverted, in the logic of u_pool.g_bank[7].u_gate.en"

Earlier releases put the first three down to the claim that one page bank can't get far fuller than the others.
That claim is false as stated: a search of the page choice, with frees at once and no limit on buckets, reaches one bank at 37 free pages with the other seven at 4 or 5.
What holds is a bound on one bank's lead over the other seven together, 34 pages, so that the bank ranked second keeps at least three free pages at every take (specification, section "Page bank balance").

=========  =============================================================  ======================================================
mutant     what it needs to show                                          verdict
=========  =============================================================  ======================================================
30         the bank ranked second empty at a take                         hidden by the balance bound (rule SECOND BANK)
105        a draw from bank 7 before the first append after a reset       hidden: only bank 0 is drawn up to it (FIRST DRAW)
20         bank 1 reloading with pages 0 to 60 in use, then drawn as      open: the bound allows a draw at 3; searches reach 4
           the alternative at a ranked count of 3
18         bank 3 ranked first while empty, bank 2 at 61 or more and      open: the mutant's own ranking escapes the bound; a
           the rest at 1 or fewer                                         search reaches a lead of 29 of the 56 needed
=========  =============================================================  ======================================================

The sign-off's bench may not reach inside the design, so the rules are asserted by ``tb/hsr_pool_check.sv``, bound to every ``hsr_bank_pool``, in ``make pool-check`` (all twelve runs in the simulator, in CI and in ``make signoff``) and in every seed of ``make bench-seeds``.
Its rules are FULL REGISTERS (every prefetch register holds a page from the second cycle after a reset), SECOND BANK (at least three free pages ranked in the bank ranked second at every take), FIRST DRAW (no bank but 0 drawn up to the first append's P1 cycle) and DEEP DRAWS (a bank drawn as the alternative has at least four free pages ranked).
The last is argued from the searches and not proved; it watches the edge that mutant 20 needs, and the deepest draw that the bench's runs make is at 10.
``make pool-check-selftest`` breaks a copy of the RTL twice: with P0 and the low mark at 8 and 9 pages (``tests/cases/pool_deep_draws.patch``) FULL REGISTERS, SECOND BANK and DEEP DRAWS fire in all four banks in the pages run, and with the higher bank ranked first among equal counts (``tests/cases/pool_high_ties.patch``) FIRST DRAW fires in the latency run.
A first attempt at the first break, the P0 threshold alone, emptied no bank, and one that pinned the second choice to bank 7 corrupted data without emptying a register.

On scratch copies with mutant 30 and with mutant 105, the bench passed; with mutant 105, FULL REGISTERS fired and FIRST DRAW did not, so its effect stays inside the pool.
No directed case was found that kills any of the four, and the bench's runs are unchanged by this part.

What was not done
-----------------

- Mutants 18 and 20 stay open: neither a run that shows them nor a proof that no port sequence can was found.
- The searches of the page choice are scratch scripts outside the repository; their results are evidence, not proofs.
- The pool checker's runs in the simulator are not cycle-identical to the sign-off's runs, since the two draw different streams; the seed regression runs it on the sign-off's streams.
