=========================================
Whole sign-off of the L4 and L5 layouts
=========================================

1 Run
=====

The layout of commit 8ada54f (RTL frozen at 36bbd5e, WALK_CONTEXTS = 24, 39,193
standard cells) went through one whole run of the sign-off command with
``--record`` in 64.6 minutes. Every check passed but the static IR drop.

::

  FAIL  ir           1 of 2 items passed, 3192 s
        fail drop/VDD: 2.5857 % (at most 2.5), 18.1 mV at u_head_cache.u_head_data0.u_macro (371.8, 128.208)
        pass drop/VSS: 1.4814 % (at most 2.5), 10.4 mV at sram_clkbuf7849 (333.18, 170.1)
        note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 14 pin shapes on M9
  PASS  routing      5 of 5 items passed, 3851 s
  SIGNOFF FAIL hoiho_ctw (not signed off): 27 passed; failed: ir

2 Cause and fix
===============

The head-cache data SRAMs stand at the right edge under the notch, where the
block draws 2 mW per SRAM and the logic of the read path. With M7, M8 and M9
straps every 28.8 um, each rail reached that corner over 13 or 14 pin shapes,
and VDD lost 18.1 mV on the way down to the SRAMs' M4 pins. VSS, whose straps
fall closer to that column, lost 10.4 mV. The straps now stand 14.4 um apart
(commit 09fafbe), which doubles the feed points and the vertical paths into
the M5 and M6 mesh. The M5 mesh was left alone because it shares its layer
with the signal routing between the SRAM pins.

A spare count on the same routed DEF found 757 spares in 39,193 cells, 1.93%,
below the 2% target, because the clock tree and repair add about 13% after the
spares are placed. The flow now plans 2.5% at placement (commit 3a644be).

===========================  ==========  ==========
Figure                       L4          L5
===========================  ==========  ==========
IR drop VDD                  2.59%       0.81%
IR drop VSS                  1.48%       0.75%
Setup, func SS               +23.0 ps    +92.8 ps
Hold, worst (FF)             +3.6 ps     +2.5 ps
Spare share, routed          1.93%       2.23%
Router violations            0           0
===========================  ==========  ==========

The whole run of the L5 layout (commit 09fafbe, 55.8 minutes, in a clean
checkout with its own build folder) ended in SIGNOFF PASS with 28 checks
passed. The own checks (floorplan, spares, Vt share, scan shift on the routed
netlist, four-state run) and the long exhaustion run passed on the same
layout, except utilization over the L at 50.7%.

::

  PASS  ir           2 of 2 items passed, 2893 s
        pass drop/VDD: 0.81443 % (at most 2.5), 5.7 mV at input6778 (295.353, 0.27)
        pass drop/VSS: 0.75243 % (at most 2.5), 5.27 mV at clkbuf_leaf_90_core_clk (333.99, 95.58)
  PASS  routing      5 of 5 items passed, 3329 s
  SIGNOFF PASS hoiho_ctw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
