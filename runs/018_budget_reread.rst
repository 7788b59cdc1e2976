Port budgets read again after extraction
========================================

The release run (``017_release``) showed the flow's functional setup at the
fast corner 68 ps under sign-off's, on the input-port path from
``in_data[31]``. The ECO and final stages read the constraints when they
open, before any parasitics, so ``at_mean_arrival`` chooses the reference
register on the unextracted tree, and the corner SPEFs read later do not move
that choice. On the released layout, reading both modes' constraints again
after the SPEFs, and the SPEFs once more, gave +2.78 ns, as sign-off does.

Commit f9e79bc did that inside the extraction step of the ECO and final
stages. The budgets of the port paths then changed in the ECO's query as
well, its hold repair of the second round came out differently, and the
layout changed (another final DEF). On the working tree the flow then read:

=====================  ===========================  ==============================
Check                  Released layout (c6d9154)    Layout of f9e79bc, flow only
=====================  ===========================  ==============================
Setup, func, slow      +0.512 ns                    +0.512 ns
Setup, func, fast      +2.708 ns (sign-off +2.776)  +2.816 ns
Hold, func, fast       +0.083 ns                    +0.081 ns
Hold, shift, fast      +0.083 ns                    +0.081 ns
=====================  ===========================  ==============================

The clean run of f9e79bc (``make signoff`` on a fresh clone with the locked
limits beside it) stopped in the hand-off, before the sign-off run, because
one Liberty arc of 308 missed the block's own timing::

   handoff: FAIL in_valid setup rise model 0.0637 ns, block 0.0622 ns, 2.47% apart
   handoff: 155 arcs agree with the block within 2% (worst 0.62%)
   handoff: FAIL 1 arcs are missing or differ for no known reason

The arc is 1.5 ps apart on a 64 ps setup time, and every other arc agreed
within 0.62%. The cause was not traced in the time left. CI passed on that
commit (342 s).

There was no time for a second clean run, so the change was reverted
(commit 9a99450) and release 1.0 stays at c6d9154, whose clean run met every
bar. The 68 ps gap at the fast corner stays open, with its cause known. The
next step is to take the change again together with an explanation or a fix
of the one arc, and to run the release again.
