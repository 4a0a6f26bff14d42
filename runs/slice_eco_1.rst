Slice ECO 1
===========

The routed slice of commit 2a9a25c (leaf clock buffers moved back to their
loads, slew repair at global route to 80% of the limit) was signed off once
without a record. It failed on two items::

    slack       setup/func/SS: -0.002406 ns, wb_in_data[143] to u_wb_station.out_data[143]$_DFF_P_/D
    electrical  slew/func/SS: 8 pins over; worst u_wb_station.out_data[145]$_DFF_P_/D 0.4327 ns (at most 0.32)

Every over-limit pin sits on a writeback input net. The input goes through
a hold cell at the south edge (HB4xp67, 226 ps at SS) and then runs to the
station at mid-height, so the weak hold cell drives the long wire. The
estimates at global route read these nets under the limit even with a 20%
margin, so the repair had to use extracted parasitics.

Diagnosis and fix
-----------------

A stage ``eco`` was added between route and final (flow/slice/eco.tcl). It
extracts the routed slice with the kit's rules, repairs slew and load to
85% of the limits, setup with a 15 ps margin and hold with an 8 ps margin,
legalizes, places fill again and routes.

The first attempt kept the wires of untouched nets and routed only along
renewed guides. The detailed router routes every net that has a guide, so
its first pass reported 1,366,276 markers, and the run was stopped after 17
minutes. The second attempt dropped every signal wire and routed the slice
again along the guides. It took 56 minutes on 8 threads and left no marker.

=========================  ================  ==================
Figure (flow, extracted)   Before the ECO    After the ECO
=========================  ================  ==================
Setup WNS, SS              -5.0 ps           +16.7 ps
Hold WNS, FF               +2.7 ps           +5.4 ps
Hold WNS, SS               +4.7 ps           +12.0 ps
Pins over the slew limit   8                 0
Cells changed              (none)            85 new, resized or moved
=========================  ================  ==================

A sign-off run on that database (stopped after the LVS group) passed the
slack and electrical checks but failed ``gds/wires``: seven M2 shapes of
the database were missing from the GDS. The stage had saved the database
after the extraction, and the extraction rewrites the wires without the
router's patch shapes. A DEF written from the routed database before
extraction has 46,940 lines with a RECT and one written after it 2,028. The
stage now saves its database before the extraction, and was run again.
The sign-off of that run is in slice_signoff_2.
