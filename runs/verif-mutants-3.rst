Run verif-mutants-3: coverage and mutants of the release 1.1 RTL
================================================================

The landing checks ran on a clean clone of commit 6996e5e, which holds the
drain read-out (W1) and the stopped-stream bench, with an empty HOME: 6
passed, 0 failed, in 5 minutes 16 seconds. Sign-off's coverage and mutant
checks in them gave the figures in the following table.

=====  ============  ==============  ============  ============
Level  Lines         Branches        All drawn     Control
=====  ============  ==============  ============  ============
tile   100%          99.1%           29 of 30      19 of 20
top    100%          100%            29 of 30      15 of 20
=====  ============  ==============  ============  ============

The tile's uncovered branch is the read-out's guard for a select past the
last word, which only a scan load can leave. The top's six survivors are
those of release 1.0 (run record verification). The tile's two are new with
the drain read-out, and are read in the following table.

=====================================================  ==============================================================
Survivor                                               Reading
=====================================================  ==============================================================
a drain register never reset                           a drain register is loaded at every dump before the drain
                                                       that reads it, and the first drain after a reset follows a
                                                       dump, so its reset value is never read
the read-out register's enable stuck at 1              the register then also loads outside a drain, where the
                                                       interface leaves ``drain_*`` undefined; the locked tile
                                                       bench checks them only with ``drain_valid``
=====================================================  ==============================================================

The second survivor shows on ``drain_i`` and ``drain_q`` between drains, so
a better test would check that they hold there. The tile bench is locked for
this release, so it stays a survivor, listed with the status snapshot's
(design review, P4).
