Routed timing that predicts sign-off
====================================

On the layout of ``007_reset_eco`` the flow's final stage gave +0.564 ns of
setup slack at slow ``func`` and sign-off +0.331 ns (run
``009_signoff_after_eco``), a gap of 0.23 ns or 3% of the period. Three
causes were found on that layout, one at a time:

#. The flow read one nominal SPEF for both corners. Sign-off reads the same
   nominal extraction with its capacitance raised by 12% at the slow corner
   and lowered by 12% at the fast one (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in
   its corner files). With that scaling the flow read +0.364 ns.
#. The platform's wire script sets the vias to a tenth of the technology LEF's
   resistance (2 ohm against 20 ohm for Via1 to Via4) for placement
   estimates, and the flow's extraction inherited those values. Sign-off
   extracts with the LEF's own. With the LEF's values the flow read +0.293 ns,
   now 38 ps under sign-off.
#. The router's own extractor gives 252.8 pF of wire capacitance on this
   layout, and sign-off's extractor, with the same rules and cut resistances,
   243.5 pF (3.8% less). None of the router's earlier extraction versions
   matched (247.1 pF at best). With sign-off's own SPEF read into the flow's
   timer, the flow gave +0.331 ns and +0.168 ns, exactly sign-off's figures,
   so the delay calculation agrees and only the extraction differed.

The flow now extracts every routed layout in a separate OpenROAD session from
its DEF, with the platform's rules and the LEF's cut resistances, writes the
nominal SPEF and a copy for each corner with its capacitance scale, and the
ECO and final stages time each scene on its corner's copy. The command lives
with the other tool settings in ``tools/``. Estimates before routing are
unchanged.

Flow and sign-off on the layout of this run (sign-off ``--only
slack,electrical,clocks``, its setup and hold items, which leave out the ports'
output checks):

=====================  ==================  ==================  ======
Check                  Flow, final stage   Sign-off            Gap
=====================  ==================  ==================  ======
Setup, func, slow      +0.660 ns           +0.660 ns           0 ps
Setup, func, fast      +2.732 ns           +2.693 ns           39 ps
Setup, shift, slow     +3.745 ns           +3.745 ns           0 ps
Setup, shift, fast     +6.026 ns           +6.026 ns           0 ps
Hold, func, slow       +0.149 ns           +0.149 ns           0 ps
Hold, func, fast       +0.084 ns           +0.084 ns           0 ps
Hold, shift, slow      +0.149 ns           +0.149 ns           0 ps
Hold, shift, fast      +0.084 ns           +0.084 ns           0 ps
=====================  ==================  ==================  ======

The one gap over 25 ps is the fast corner's functional setup, where the worst
path starts at the input port ``in_valid``. In a session with the fast corner
alone the same path read +2.678 ns, 15 ps from sign-off. That corner has
2.7 ns of slack, so the gap was left at this point.

The cause was found later (``017_release``): the final stage read the corner
SPEFs after the constraints, so the budgets still counted from a reference
register chosen on the unextracted tree. Resolving them again once the SPEFs are read
was tried in ``018_budget_reread`` and left out of release 1.0.
