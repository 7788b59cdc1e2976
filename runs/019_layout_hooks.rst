Layout hooks and the 1.0 rebuild
================================

The clock stage gave the tree builder an option, and the ECO stage called a
command, that OpenROAD's ``help`` does not have: both belong to the
place-and-route tool alone, so a change of router would have meant editing the
clock and ECO stages. Both now stand behind two procedures in
``tools/layout_hooks.tcl`` (``build_clock_tree`` and
``balance_routed_clock_tree``), which ``tools/tools.mk`` names in
``LAYOUT_HOOKS`` and every layout stage sources. ``tools/README.rst`` lists
what each hook holds. The hook file is an input of every stage's digest. The
equivalence job's make variable is now ``RUN_EQUIVALENCE``.

Every command and option in ``flow/`` and ``scripts/`` was then read once
against OpenROAD 26Q2: its command list (``info commands``) and the ``help``
of each command used. Apart from the two above, the only commands with no
``help`` entry were ``worst_slack`` and ``total_negative_slack``. Their options
``-max``, ``-min`` and ``-scene`` were tried in OpenROAD and accepted (an
unknown flag gives STA-0562). Tcl's own commands were not checked.

Proof
-----

A rebuild from synthesis in a separate work tree at commit 58a6096, with 8
threads, gave the final DEF of release 1.0 byte for byte::

   459a9421681f54de9577c0561e2c96a4e264415d9f23ca9544228ce43c63a282  build/gannet_sfb/final/gannet_sfb.def (58a6096)
   459a9421681f54de9577c0561e2c96a4e264415d9f23ca9544228ce43c63a282  build/gannet_sfb/final/gannet_sfb.def (c6d9154, release run)

The synthesized netlist was equal as well. The checksum is committed as
``eco/saturated/release_1.0.sha256``, and the release 1.1 build checks the
rebuilt 1.0 layout against it before the ECO starts. Given a copy of the DEF
with one line added, that check fails. CI on the landed commits is in the
release record of 1.1 (``021_release_1_1``).
