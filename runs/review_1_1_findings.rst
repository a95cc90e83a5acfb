===============================
Review findings on release 1.1
===============================

1 Power split
=============

The documents said that 110 mW of A0's 123.9 mW and 123.4 mW of B0's 139.3 mW were in
the SRAM views. The figure that they quoted is macro_power_mw of the sign-off report, which
holds the views' own power and the macro power table of the limits, which the power check
adds to each SRAM instance. Nothing was run again for this finding. The figures below are
from the reports of the sign-off runs of release run R4 (report.json, and
power/instances.tsv summed over the 18 SRAM instances)::

  hoiho_ctw     power_mw 123.932  clock 4.819  sequential 7.572  combinational 1.553
                macro_power_mw 109.988   views 53.988 (2.997 to 3.012 a macro)
  hoiho_ctw_a1  power_mw 123.933  clock 4.819  sequential 7.572  combinational 1.553
                macro_power_mw 109.988   views 53.988
  hoiho_ctw_b0  power_mw 139.312  clock 5.389  sequential 8.835  combinational 1.663
                macro_power_mw 123.426   views 60.426 (3.354 to 3.369 a macro)

The table of the limits gives 56 mW for A0 and A1 and 63 mW for B0, so the views and the
table add up to macro_power_mw. Each view charges 1.345 pJ on each clock edge with no
condition on the chip enable, which at 937 ps is 2.87 mW of a macro's 3.0 mW. The rest is
leakage and the signal pins. The SRAM share of the total therefore does not follow the
workload, and the table is counted on top of it.

2 Hop-loop path sets
====================

The README gave A0's enables from ``make paths``, which times the paths from the link
read data only, and A1's from ``make a1-timing``, which times every path into the enables.
Both targets were run on the layouts of the present build, whose final DEFs match the
release 1.0 hashes (L8 and E2), with 4 threads and the routed databases kept::

  make a1-timing NUM_CORES=4 -o build/a1/route/hoiho_ctw.odb
  make a1-paths NUM_CORES=4 -o build/a1/route/hoiho_ctw.odb

The databases are kept with ``-o`` because the stage stamps hold the thread count, and
the build had been made with 6. ``make paths`` was not run again, and its report of the
same build gives the A0 figures. The paths script gained a choice of constraints between
that report and ``make a1-paths``, and both were made with the sign-off function mode.
``make a1-timing`` at SS::

  A0 (L8)   enables    139.9   addresses 206.9   u_allocator.list_state[1] to u_link_bank5 ce_in
  A1 (E2)   enables    114.9   addresses 174.8   u_head_cache.lookup_done to u_link_bank3 ce_in

``make paths`` and ``make a1-paths`` at SS::

  class                     A0 (L8)   A1 (E2)
  hop loop, link enables      161.9     122.7   u_link_bank0 rd_out[12] to u_link_bank4 ce_in
  hop limit, link enables      none      none
  hop loop, link address      209.1     209.1
  macro inputs                139.9     114.9   the ce_in paths of make a1-timing

The worst path into the enables does not start at the link read data on either layout,
so the two sets give different costs for the A1 change: 25.0 ps over every path into the
enables and 39.2 ps on the hop loop from the link read data. The hop loop runs through
the same cells on both layouts, and on E2 an XNOR2 of the parity tree (_32701_) and the
AND2 behind it (remap6571) are 25.5 ps and 13.2 ps slower. Both costs are within the
60 ps kept for A1.

The hop limit class of ``make a1-paths`` first reported none, because it looked for a
register named u_hop.hop_limit, which the A1 netlist holds in the spare flop
spare_c68_flop_0. The paths script now takes that name from the ECO's register list
(build/a1/route/reports/registers.txt), and the class reads::

  hop limit, link enables       227.8  u_link_banks.u_link_bank4.u_macro/ce_in

B0's figures come from ``make b0-paths`` on BL2 and were not run again. They cover the
paths from the link read data (enables +106.5 ps, addresses +67.2 ps) and from the hop
limit register (+196.2 ps).

3 Stated figures
================

The following table gives the figures as the README stated them before and after.

====================================  ==============================  =========================================
Figure                                Before                          After
====================================  ==============================  =========================================
A0 power, workload at TT              123.9 mW, 110 mW in the SRAMs   123.9 mW: logic 13.9, views 54.0,
                                                                      table 56 (R4)
B0 power, workload at TT              139.3 mW, 123.4 mW in the       139.3 mW: logic 15.9, views 60.4,
                                      SRAMs                           table 63 (R4)
A0 enables, link read data            +161.9 ps (make paths)          unchanged, set named
A0 enables, every path                not stated                      +139.9 ps (make a1-timing)
A1 enables, link read data            not stated                      +122.7 ps (make a1-paths)
A1 enables, every path                +114.9 ps (make a1-timing)      unchanged, set named
A1 hop limit to the enables           not stated                      +227.8 ps (make a1-paths)
B0 enables, link read data            +106.5 ps (make b0-paths)       unchanged, set named
B0 hop limit to the enables           +196.2 ps (make b0-paths)       unchanged, set named
====================================  ==============================  =========================================

4 Not checked
=============

No target times every path into B0's enables, so
B0 has no figure in that set. The power split rests on the typical-only SRAM views, and
no sign-off run was made for this review.
