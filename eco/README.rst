Earlier ECOs
============

Both metal-only ECOs of the top level are folded into the RTL, and the layouts built from it no longer need them.
Their patches, stage scripts, support scripts and sign-off configurations are kept here as they were, outside the build and the landing check.
They run only from the commit that last built them, where their make targets, paths and release layouts still exist:

=====  ============================================================  ============================================
ECO    change                                                        runs at
=====  ============================================================  ============================================
1      STALL_CYCLES counts only lanes held off by a full input        d981234 (release 1.2), ``make eco1`` there
       buffer with ENABLE set and no flush
2      timeouts act only while TIMEOUT_EN is 1 and LIMIT is not 0      fc1a1e4 (release 2.2), ``make eco2`` there
=====  ============================================================  ============================================

At those commits the stage scripts stand in ``flow/hsr_top/``, the support scripts in ``scripts/`` and the configurations in ``signoff/``.
The run records "ECO 1: STALL_CYCLES counts back-pressure only" and "ECO 2: a TIMEOUT.LIMIT of 0 turns timeouts off" give their results.

The check that held the routed layouts to release 3.0's clean build for a further metal-only change (``make layout-identity``, ``scripts/layout_identity.py`` and ``runs/layouts-3.0.sha256``) runs at 539e913 (release 3.1).
From release 3.2 the top level is a new layout, so its files no longer match that list.
