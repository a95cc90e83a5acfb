====================================
First routed layouts and sign-off
====================================

1 Runs
======

The first routed layout (flow of commit 8ada54f in its early form, RTL with 16
walker contexts) went through one whole run of the sign-off command in 57.6
minutes. Three layouts followed, each judged by the slack and electrical
checks alone, and the last one by a whole run again (see the run table).

2 Failures of the first whole run and their causes
==================================================

The layout-side failures of the first whole run are listed below. The bench,
power, coverage and model checks failed there only because the design's bench
entry was still empty when the run started.

==========  =======================  ===================================  ==============================================
Check       Item                     Figure                               Cause
==========  =======================  ===================================  ==============================================
slack       setup/shift/SS           -162.8 ps, 115 endpoints             only func was repaired; in shift the resets
                                                                          reach every register through the test bypass
slack       hold/func/FF             -1.3 ps, 1 endpoint                  10 ps hold margin too small against extraction
electrical  port_buffers             140 ports                            no port buffering in the flow
routing     rules/Short/M4, shorts   2 markers, 1 short VSS to _08740_    abutted head-cache data SRAMs, lowest pin of
                                                                          the upper one unreachable
lvs         shorts                   VSS to _08740_                       same cause
rtl         run                      error                                staging word array kept as a memory cell
crossings   other/core_rst_n         matches nothing                      shift-mode entry for resets that are timed as
                                                                          inputs there
==========  =======================  ===================================  ==============================================

::

  fail setup/shift/SS: -0.16277 ns, core_rst_n to u_allocator.free_segments[12]/D; 115 of 17563 endpoints miss
  fail shorts: 1 shorts: VSS to _08740_ on M4 at 336.781 86.364 um
  fail port_buffers: 140 ports meet logic with no buffer or pad between: axi_awready, axi_bvalid ...

3 Fixes
=======

The flow buffers every port before the clock tree, repairs both modes at the
slow and fast corners after the tree and at global route, and keeps 15 ps of
hold margin. Each link bank gets its own clock buffer beside its clock pin, so
the eight banks' clock arrivals lie within 3.6 to 9.1 ps. The lower head-cache
data SRAM of each column now stands one halo below the upper one, and the first
M5 grid line moved from 0.300 to 1.380 um, clear of the end-of-line keep-out of
the decoder pins on the left edge. The staging block word became a packed
array and the shift-mode reset crossing entry was dropped.

==============================  ==========  ==========  ==========  ==========
Figure                          Layout 1    Layout 2    Layout 3    Layout 4
==============================  ==========  ==========  ==========  ==========
Setup, worst mode and corner    -162.8 ps   +43.6 ps    +31.3 ps    see table
Hold, worst mode and corner     -1.3 ps     +9.5 ps     +7.5 ps     see table
Ports without buffer            140         0           0           0
Router violations left          4           n/a         31          0
==============================  ==========  ==========  ==========  ==========

Layouts 2 and 3 were judged by slack and electrical only, so routing, LVS and
the rest were not checked on them.
