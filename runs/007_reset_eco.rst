Ring reset in shift mode
========================

The first full sign-off of the routed layout failed one timing item::

   FAIL  slack        38 of 39 items passed, 128 s
           fail recovery/shift/slow_1p08V_125C: -0.72536 ns (at least 0), ring_rst_n to
           u_ring.last_data[56]$_DFFE_PP0P_/RESET_B; 15 of 892 endpoints miss, by 7.93 ns in all

In shift mode ``test_mode`` bypasses the ring's reset synchronizer, so
``ring_rst_n`` drives the reset pins of the ring registers through the
synchronizer's mux, under the 7.27 ns bound on both resets. The flow times the
functional mode only, where that net starts at the synchronizer and has the
ring clock's 50 ns, so repair had built it as a chain of 36 buffers, most of
them ``sg13g2_buf_1``::

     8   50.5935    0.3265    0.3710    7.2557 ^ rebuffer3822/X (sg13g2_buf_1)
     8   48.1054    0.3114    0.4251    7.6808 ^ rebuffer3823/X (sg13g2_buf_1)
                    0.3116    0.0048    7.6856 ^ u_ring.last_data[56]$_DFFE_PP0P_/RESET_B

The ECO stage (``flow/eco.tcl``, ``12_eco``) starts from the routed database.
It walks back from a ring register's reset pin to the synchronizer's mux,
removes the 51 buffers below it, lets the slew and fan-out repair buffer the
net again as a tree, repairs hold, and routes the changed nets incrementally.
The repair touched 65 nets in all (97 buffers), and hold repair added 34 cells.

=========================================  ===============  ===============
Figure                                     Before the ECO   After the ECO
=========================================  ===============  ===============
Ring reset arrival, shift, slow corner     7.69 ns          2.22 ns
Sign-off recovery slack, shift, slow       -0.725 ns        met
Sign-off slack items                       38 of 39         39 of 39
Router markers, antenna violations         0, 0             0, 0
Setup WNS, slow (flow extraction)          +0.566 ns        +0.564 ns
Hold WNS, slow and fast                    +0.098, +0.088   +0.098, +0.088
Cells                                      38,416           38,496
=========================================  ===============  ===============

The cause stays in the flow before the ECO: timing repair sees one mode. The
same can happen to the sample reset, which has more slack in shift mode today.
