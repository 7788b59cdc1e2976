First sign-off of release 2.0
=============================

The first full pass of 2.0 (``024_four_tap_floorplan``, third layout) was
routed with no overflow, and its timing ECO found nothing to repair::

   eco: round 0, every mode and corner meets setup and hold, and the clock its skew target

The sign-off command ran on it from the working tree
(``signoff run signoff/gannet_sfb_four_taps.toml -j 8``). Every check passed
but ``record``, which asks for a row of the configuration in
``runs/signoff.csv`` and passes only after a run with ``--record``::

   PASS  drc          3 of 3 items passed, 2281 s
   PASS  lvs          12 of 12 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 710 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gannet_sfb_four_taps: run once with --record, and commit it
   SIGNOFF FAIL gannet_sfb_four_taps (not signed off): 29 passed; failed: record

No closure step was needed. The worst path of each class, from the flow's
extraction of the routed block at the slow corner in the functional mode,
with the 5% OCV and 0.22 ns of uncertainty, is:

===============================================  ==========  ==================================================
Class                                            Setup (ns)  Worst path
===============================================  ==========  ==================================================
Branch and rotation index to the tap ROMs        +0.520      ``u_filter_control.tap_branch[2]`` to
                                                             ``g_line[1].u_tap.coefficient_held[5]``
Sum, across the pair sums                        +0.737      ``u_sum.band_q[0][1]`` to ``u_sum.total_q[24]``
Sum, line pairs                                  +0.833      ``g_line[1].u_tap.product_i[1]`` to
                                                             ``u_sum.band_i[0][30]``
Inverse FFT                                      +0.851      ``u_ifft.u_twiddle16`` product to ``round_q``
Tap multiply                                     +0.882      ``g_line[2]`` capture to ``full_i[26]``
Advance replicas                                 +1.000      ``in_valid`` to ``g_line[0].u_delay_line.advance``
Gain stage                                       +1.006      ``d_weight[8]`` to ``e_high_q[16]``
Output register                                  +1.060      ``u_sum.total_q[32]`` to ``filter_sample[5]``
Delay-line read capture                          +1.203      ``g_line[3]`` SRAM ``A_DOUT[27]`` to ``capture[27]``
SRAM inputs                                      +1.304      ``u_plan_table.command[2]`` to ``A_MEN``
DAC outputs                                      +2.944      ``u_stream_out.count[1]`` to ``out_valid``
===============================================  ==========  ==================================================

The new risks of 2.0 (*Design review*, DR-2.1 and DR-2.2) are the two closest
classes. The branch and rotation registers of the filter control feed the
coefficient ROMs of five tap slices spread over 700 um of the stack, and this
path is the block's worst at +0.520 ns. The three-term add of the sum comes
next at +0.737 ns. Both have more than 7% of the period to spare, so the RTL
was left as it is, and the latency stays 216 cycles. The advance enable reaches
all ten replicas of the five delay lines and five taps from ``in_valid`` with
1.000 ns to spare.

Sign-off's own figures of this run agree with the flow's:

=======================================  ==============================
Figure                                   Sign-off, first 2.0 run
=======================================  ==============================
Setup, func, slow / typical / fast       +0.521 / +1.932 / +2.555 ns
Setup, shift, slow                       +2.811 ns
Hold, slow / fast (both modes)           +0.098 / +0.076 ns
Placed cells, standard-cell area         42,115, 708,256 um2 (62.81%)
Wire length, vias                        1,904,314 um, 308,556
Power on the workload                    28.26 mW (clock 6.42 mW)
Static drop                              0.15% (1.79 mV)
Coverage, lines and branches             99.16%, 99.13%
Mutants, all and control                 90%, 95%
DRC, LVS, router violations              0, clean, 0
=======================================  ==============================

The own checks of the routed block then passed: the four-state run of the
workload (after the run was made to take the bench and cases beside the RTL it
is given, because with the 1.0 cases the four-tap RTL failed it, as it
should), scan shift through all nine chains, the clock at both corners
(``025_four_tap_clock_tree``), the floorplan and scan check, and the
equivalence of the routed netlist to the 2.0 RTL::

   clock: PASS skew      0.370 ns at the slow corner, limit 0.600 ns
   check: PASS scan_chains            9 chains hold 5427 of 5427 scan flops, each reaching its scan output
   scan_shift: PASS

The equivalence checker proved the routed netlist equal to the 2.0 RTL, with
``scan_en`` and ``test_mode`` held low.

The hand-off views of 2.0 were built and read back (``make
four-taps-handoff-check`` against this run). The port slacks of each mode's
SDC as written lie within 1.08% (1.5 ps) of sign-off's, and equal them with
sign-off's reference registers named.

A second build of the same commit from synthesis gave the same final DEF
(sha256 ``83df1018...``). The figures of the release are in
``027_release_2_0``.
