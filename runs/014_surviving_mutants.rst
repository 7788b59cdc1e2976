Surviving mutants
=================

Four mutants of the sign-off's mutation check survived the bench of run
``010_clean_signoff``. The bench gained checks aimed at each of them, written
from *Gannet-SFB interface* (sections Control ring and Resets). After each
ring reset and each ``rst_n`` in the ``reset_ring`` and ``reset_sample`` runs
it now checks, at the ports:

* the first packet after a ring reset reads refused with data 0;
* a request sent during ``rst_n`` is refused with the ready bit clear, and the
  next packet reads refused, data 0, ready;
* ``CONTROL`` reads 15 and ``READY``, ``STATUS`` and ``STROBE_MERGED`` read 0
  after ``rst_n``, so no request issued before the reset took effect again;
* a strobe count survives a ring reset unchanged;
* a plan read collected by a no-operation sent right behind it carries the
  stored SEC-DED word.

Each check was seen to fail on a broken copy of the ring crossing made outside
the repository (a link that does not load the request state, a request toggle
taken without its synchronizer, one more ``ring_clk`` stage on the response),
where the older checks caught none of the three. Line coverage rose from
98.93% to 99.11% and branch coverage from 98.87% to 99.04%.

The mutation check then gave the same score as before (``--only
bench,mutants``)::

   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

No port-level test can kill the four survivors, for these reasons.

=========================================  ==================================================================
Mutant                                     Reason it survives
=========================================  ==================================================================
11, ``request_toggle_sample`` inverted     The sample side reloads its copy of the toggle from the same
                                           inverted value at every link, after ``rst_n`` and after a ring
26, ``u_sync_request.meta`` inverted       reset, so the inversion cancels and no request edge appears. A
                                           k-induction miter of the crossing against each mutant (both
                                           resets held for four edges of each clock, then free inputs,
                                           resets and clock interleaving) proved every crossing output
                                           equal. The same miter caught a real link fault. The proof ran
                                           outside the repository and is not part of the build. Sign-off's
                                           own prover ran out of time on both, so they show as survived.
23, frame buffer clock inverted            A frame is written to slot *f* mod 4 while slot *f* - 1 is read,
                                           so reads and writes never meet on one address and writing half a
                                           cycle early changes no output. Only a word accepted just before
                                           ``rst_n`` falls in the low phase of ``clk`` could reach the memory,
                                           and the specification leaves open which words in flight are lost.
108, response valid a few ``clk`` early    The response reaches the ring about 150 ns after its toggle, when
                                           data and the refused flag are final. With exactly two idle
                                           nibbles after a plan request the next packet's status differs
                                           (busy on the RTL, not busy on the mutant), but the specification
                                           gives no lower bound on completion time, so both are legal.
=========================================  ==================================================================

They stay listed as surviving mutants. The design was not changed for them.
